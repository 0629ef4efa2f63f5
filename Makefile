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
