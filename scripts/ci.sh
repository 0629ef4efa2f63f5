#!/usr/bin/env bash
# Runs each CI step in turn, goes on after a failure, and ends with a count.
set -uo pipefail

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s); last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log" | head -n 40 || true
}

# FUNCTION
step reference-model make ref-test
step function-slice signoff run signoff/dsa_slice.toml --only lock,design,bench,mutants -j "$threads" --out "$out/signoff-slice"
step function-top signoff run signoff/bateleur_dsa.toml --only lock,design,bench,mutants -j "$threads" --out "$out/signoff-top"

# SLICE THROUGH PLACEMENT
# The chains are stitched after the first global placement, so the equivalence
# proof and the early sign-off take the stitched, placed slice.
step synth-slice make synth-slice THREADS="$threads"
step place-slice make place-slice THREADS="$threads"
step floorplan-check-fails make check-floorplan-test
step stitch-slice make pnr-slice THREADS="$threads"
step equiv-slice make equiv-slice-placed PLACED_NETLIST=build/pnr/dsa_slice/placed.v
step early-slice signoff run signoff/dsa_slice.toml --early build/pnr/dsa_slice/placed.def -j "$threads" --out "$out/early-slice"

# TOP FROM ITS NETLIST
step synth-top make synth-top THREADS="$threads"
step early-top signoff run signoff/bateleur_dsa.toml --early build/synth/bateleur_dsa/synth.v -j "$threads" --out "$out/early-top"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
