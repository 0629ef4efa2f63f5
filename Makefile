# Bateleur-DSA build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all ci signoff release model ref-test lint bench handoff clean check-targets check-targets-test power-sources
all: ci

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/handoff.mk
include model/model.mk

# REFERENCE MODEL
ref-test:
	python3 -m unittest discover -s model/ref -p 'test_*.py' -v

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# WHOLE BUILD AND SIGN-OFF
# Rebuilds both levels from the committed sources, runs the sign-off command at
# each level, slice first, and then the project's own checks. A failing step
# does not stop the ones after it; the target fails at the end. After a change
# that moves the figures, SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_RECORD ?=
# Parallel checks of the sign-off command; the layout keeps THREADS, so a
# larger SIGNOFF_JOBS leaves the layout unchanged. Twelve lets the top's four
# constraint audits (about three hours each, single-threaded) run side by side.
SIGNOFF_JOBS ?= $(THREADS)
signoff:
	$(MAKE) synth-slice synth-sdc route-slice THREADS=$(THREADS)
	$(MAKE) synth-top route-top THREADS=$(THREADS)
	status=0; \
	signoff run signoff/dsa_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/bateleur_dsa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for check in xcheck capture-check scan-shift bist-netlist flat-timing check-targets; do \
	  $(MAKE) $$check THREADS=$(THREADS) || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# RELEASE RUNS
# The release bars at each level, on the layouts as the same rules build them.
# The slice's run goes first and into its default folder: the top's levels
# check needs a passing run of the slice on the same GDS there, and the top's
# power counts each slice with that run's power. Without it the top's run
# fails levels and record (run record *Release runs*, top-release-1).
release:
	$(MAKE) synth-slice synth-sdc route-slice THREADS=$(THREADS)
	$(MAKE) synth-top route-top THREADS=$(THREADS)
	signoff run signoff/dsa_slice.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/bateleur_dsa.toml --release -j $(SIGNOFF_JOBS)

# TARGETS THE SIGN-OFF COMMAND LEAVES OUT
# SLVT share, hold buffers and the static drop at 1.25 times the workload's
# power, from the flow's final reports and the sign-off runs at each level.
check-targets:
	python3 scripts/check_targets.py --slice-report $(BUILD)/pnr/dsa_slice/reports/final.rpt \
	  --top-report $(BUILD)/pnr/bateleur_dsa/reports/final.rpt \
	  --slice-signoff $(BUILD)/signoff/dsa_slice/report.json --top-signoff $(BUILD)/signoff/bateleur_dsa/report.json

check-targets-test:
	@mkdir -p $(BUILD)
	! python3 scripts/check_targets.py --slice-report tests/cases/targets/slice_final.rpt \
	  --top-report tests/cases/targets/top_final.rpt --slice-signoff tests/cases/targets/slice_report.json \
	  --top-signoff tests/cases/targets/top_report.json > $(BUILD)/check_targets_test.log
	grep -q '^FAIL slvt_slice' $(BUILD)/check_targets_test.log
	grep -q '^FAIL hold_buffers_top' $(BUILD)/check_targets_test.log
	grep -q '^FAIL ir_total' $(BUILD)/check_targets_test.log
	@echo "check-targets-test: the planted misses were refused"

# BUMP FEED POINTS
# The top's sign-off reads its bumps from a committed file, written from the
# grid stage's bump places and the routed straps.
power-sources:
	python3 scripts/power_sources.py --bumps $(BUILD)/pnr/bateleur_dsa/bumps.csv --pad 16 \
	  --def $(BUILD)/pnr/bateleur_dsa/final.def --out signoff/bateleur_dsa.power.toml
