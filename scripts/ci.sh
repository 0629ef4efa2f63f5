#!/usr/bin/env bash
# Runs the CI steps in two lanes side by side, goes on after a failure, and
# ends with a count.
set -uo pipefail

threads=${THREADS:-8}
top_threads=$(( threads > 1 ? threads / 2 : 1 ))
lane_threads=$(( threads > 1 ? threads - top_threads : 1 ))
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo pass > "$out/$name.status"
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    echo fail > "$out/$name.status"
    echo "--- $name: FAIL ($((SECONDS - start)) s); last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log" | head -n 40 || true
}

# TOP FUNCTION
# The top's mutants are the longest step, and nearly half of their time goes
# to proofs over the whole top that stop at their time limit, so this run has
# a lane and half the threads to itself. Coverage joins the function sign-off
# from RTL freeze on.
top_lane() {
  step function-top signoff run signoff/bateleur_dsa.toml --only lock,design,bench,mutants,coverage \
    -j "$top_threads" --out "$out/signoff-top"
}

# SLICE AND LAYOUT
# The short checks come first, so that their failures show early. The chains
# are stitched after the first global placement, so the equivalence proof and
# the early sign-off take the stitched, placed slice. With fewer than four
# jobs the early runs audit their constraints one mode at a time, so THREADS
# should stay at 8 or more.
slice_lane() {
  step reference-model make ref-test
  step own-checks-fail make check-floorplan-test check-targets-test
  step synth-slice make synth-slice THREADS="$lane_threads"
  step synth-top make synth-top THREADS="$lane_threads"
  early_top_lane > "$out/early_top_lane.log" 2>&1 &
  local early_pid=$!
  step place-slice make place-slice THREADS="$lane_threads"
  step stitch-slice make pnr-slice THREADS="$lane_threads"
  step equiv-slice make equiv-slice-placed PLACED_NETLIST=build/pnr/dsa_slice/placed.v
  step early-slice signoff run signoff/dsa_slice.toml --early build/pnr/dsa_slice/placed.def \
    -j "$lane_threads" --out "$out/early-slice"
  step function-slice signoff run signoff/dsa_slice.toml --only lock,design,bench,mutants,coverage \
    -j "$lane_threads" --out "$out/signoff-slice"
  wait "$early_pid"
}

# EARLY TOP
# The top's early sign-off needs only the synthesized top, so it runs beside
# the slice's layout steps once synthesis is done. While it runs, CI uses half
# as many jobs again as THREADS.
early_top_lane() {
  step early-top signoff run signoff/bateleur_dsa.toml --early build/synth/bateleur_dsa/synth.v \
    -j "$top_threads" --out "$out/early-top"
}

top_lane > "$out/top_lane.log" 2>&1 &
top_pid=$!
slice_lane > "$out/slice_lane.log" 2>&1 &
slice_pid=$!
wait "$top_pid" "$slice_pid"
cat "$out/top_lane.log" "$out/slice_lane.log" "$out/early_top_lane.log"

passed=$(grep -lx pass "$out"/*.status 2>/dev/null | wc -l)
failures=$(grep -lx fail "$out"/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/\.status$//')
failed=$(printf '%s' "$failures" | grep -c . || true)
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps:" $failures
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 11 ]
