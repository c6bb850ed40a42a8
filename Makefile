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

# Layout scripts
# Each takes its database from a variable, the final one by default, such as
# make scan-shift SCAN_DB=build/flow/results/asap7/line_coverage/base/3_place.odb
LAYOUT_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_DB ?= $(LAYOUT_DB)
VT_DB ?= $(LAYOUT_DB)
LAYOUT_CHECKS := build/layout_checks

.PHONY: layout-scripts layout-scripts-negative scan-shift scan-shift-negative vt-share vt-share-negative

layout-scripts: scan-shift vt-share
layout-scripts-negative: scan-shift-negative vt-share-negative

# Scan shift through all 16 chains; SCAN_DB may also be a netlist
scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(LAYOUT_CHECKS)/scan_shift

# A chain cut open at one flop, and two chains of different clocks that
# exchange their tails, must each fail for their own reason.
SCAN_NEGATIVE := $(LAYOUT_CHECKS)/scan_shift_negative

scan-shift-negative:
	@mkdir -p $(SCAN_NEGATIVE)
ifneq ($(filter %.odb,$(SCAN_DB)),)
	DATABASE=$(SCAN_DB) NETLIST=$(SCAN_NEGATIVE)/netlist.v openroad -no_init -exit scripts/write_netlist.tcl \
	  > $(SCAN_NEGATIVE)/netlist.log 2>&1
else
	cp $(SCAN_DB) $(SCAN_NEGATIVE)/netlist.v
endif
	python3 tests/cases/scan_break.py $(SCAN_NEGATIVE)/netlist.v $(SCAN_NEGATIVE)/cut.v --cut 3:400
	if scripts/scan_shift.sh $(SCAN_NEGATIVE)/cut.v $(SCAN_NEGATIVE)/cut > $(SCAN_NEGATIVE)/cut.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; fi
	grep "^chain  3 .*FAIL: X at scan_out" $(SCAN_NEGATIVE)/cut.log
	grep "^trace: FAIL chain 3 breaks after 400 flops" $(SCAN_NEGATIVE)/cut.log
	python3 tests/cases/scan_break.py $(SCAN_NEGATIVE)/netlist.v $(SCAN_NEGATIVE)/swap.v --swap 0:100,15:40
	if scripts/scan_shift.sh $(SCAN_NEGATIVE)/swap.v $(SCAN_NEGATIVE)/swap > $(SCAN_NEGATIVE)/swap.log 2>&1; then \
	  echo "scan shift passed two chains with exchanged tails"; exit 1; fi
	grep "^trace: FAIL chain 0 is clocked from \['clk', 'reg_clk'\]" $(SCAN_NEGATIVE)/swap.log
	grep "^chain  0 .*FAIL" $(SCAN_NEGATIVE)/swap.log
	@echo "scan shift rejects a cut chain and two chains with exchanged tails"

# SLVT share of the logic cells
vt-share:
	$(OPENROAD) -python -exit scripts/check_vt.py --db $(VT_DB)

VT_NEGATIVE := $(LAYOUT_CHECKS)/vt_share_negative

vt-share-negative:
	@mkdir -p $(VT_NEGATIVE)
	CHECK_ODB=$(VT_DB) SWAPPED_ODB=$(VT_NEGATIVE)/swapped.odb \
	  openroad -no_init -exit tests/cases/slvt_swap.tcl > $(VT_NEGATIVE)/swapped.log 2>&1
	if $(OPENROAD) -python -exit scripts/check_vt.py --db $(VT_NEGATIVE)/swapped.odb > $(VT_NEGATIVE)/verdict.log 2>&1; then \
	  echo "vt share passed a database with every fourth cell in SLVT"; exit 1; fi
	grep -E "^FAIL vt: [0-9.]+% SLVT" $(VT_NEGATIVE)/verdict.log
	@echo "vt share rejects a database above 25% SLVT"
