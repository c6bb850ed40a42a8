# Line coverage unit: build, checks and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

NUM_CORES ?= 4
SIGNOFF := signoff run signoff/line_coverage.toml

.PHONY: all cases check-cases bench mutants coverage ci signoff

all: place

# Flow stages (synth, floorplan, place, cts, route, final, gds, views)
include flow/Makefile.inc

# Test cases from the reference model
cases:
	python3 model/generate_cases.py tests/cases

check-cases:
	python3 model/generate_cases.py --check tests/cases

# Testbench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants -j $(NUM_CORES) --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

# Everything that runs on each landing
ci:
	scripts/ci.sh

# Whole sign-off of the base revision from a clean checkout
signoff: gds
	$(SIGNOFF) -j 8 --out build/signoff/line_coverage
