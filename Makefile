# Bateleur-DSA build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all ci signoff model ref-test lint bench handoff clean
all: ci

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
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
# each level, slice first, and then the project's own checks.
signoff:
	$(MAKE) synth-slice synth-sdc route-slice THREADS=$(THREADS)
	signoff run signoff/dsa_slice.toml -j $(THREADS)
	$(MAKE) synth-top route-top THREADS=$(THREADS)
	signoff run signoff/bateleur_dsa.toml -j $(THREADS)
	$(MAKE) xcheck capture-check scan-shift
