# Line coverage unit: build, checks and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

NUM_CORES ?= 4
SIGNOFF := signoff run signoff/line_coverage.toml

.PHONY: all cases check-cases bench mutants coverage ci signoff signoff-base

all: place

# Flow stages (synth, floorplan, place, cts, route, final, gds)
include flow/Makefile.inc

# Final revision (rectangular lines) as a patch
include eco/Makefile.inc

# Hand-off views and their check
include flow/views.mk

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

# Whole sign-off of both revisions from a clean checkout
# Each revision's chain runs beside the other, in its own work folder, and
# the two detailed routes take turns on one lock (ROUTE_LOCK). The final
# revision's stages before routing take FINAL_CORES threads, so that they
# share the machine with the base revision's route, and its detailed route
# takes FINAL_ROUTE_CORES: while it runs, the base revision either waits
# on the lock or has only its ECO, sign-off and views left, which run one
# thread most of the time. Both counts are pinned, since a route's result
# depends on its thread count. Each chain's output is in
# build/signoff_base.log and build/signoff_final.log; the supply pins of
# both final databases are compared once both chains have ended. The base
# revision's chain takes BASE_CORES threads, its route included, which is
# the count of its recorded run.
BASE_CORES ?= 8
FINAL_CORES ?= 6
FINAL_ROUTE_CORES ?= 12
SIGNOFF_LOCK := $(abspath build)/route.lock
signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff-base ROUTE_LOCK=$(SIGNOFF_LOCK) NUM_CORES=$(BASE_CORES) ROUTE_CORES=$(BASE_CORES) \
	  > build/signoff_base.log 2>&1 & base=$$!; \
	sleep 60; \
	$(MAKE) --no-print-directory signoff-final ROUTE_LOCK=$(SIGNOFF_LOCK) NUM_CORES=$(FINAL_CORES) ROUTE_CORES=$(FINAL_ROUTE_CORES) \
	  > build/signoff_final.log 2>&1 & final=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	$(MAKE) --no-print-directory supply-pins || status=1; \
	grep -H "^SIGNOFF" build/signoff_base.log build/signoff_final.log; \
	exit $$status

# Whole sign-off of the base revision
# The flow runs to GDS, then signoff, the project's own scripts and the
# hand-off views with their check. Every
# one of them runs however the others end, and the target fails if any did.
# The run's main figures are compared with runs/signoff.csv; RECORD=--record
# writes them there instead, for a run that is to become the record.
RECORD ?=
signoff-base: gds images
	status=0; \
	$(SIGNOFF) -j 8 $(RECORD) --out build/signoff/line_coverage || status=1; \
	$(MAKE) --no-print-directory -k layout-scripts || status=1; \
	scripts/four_state.sh $(FLOW_RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory views views-check || status=1; \
	exit $$status

# Layout scripts
# Each takes its database from a variable, the final one by default, such as
# make scan-shift SCAN_DB=build/flow/results/asap7/line_coverage/base/3_place.odb
LAYOUT_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_DB ?= $(LAYOUT_DB)
CLOCK_DB ?= $(LAYOUT_DB)
VT_DB ?= $(LAYOUT_DB)
HOLD_DB ?= $(LAYOUT_DB)
LAYOUT_CHECKS := build/layout_checks

.PHONY: layout-scripts layout-scripts-negative scan-shift scan-shift-negative \
  clock-skew clock-skew-negative vt-share vt-share-negative floorplan-final hold-cells

layout-scripts: scan-shift clock-skew vt-share floorplan-final hold-cells
layout-scripts-negative: scan-shift-negative clock-skew-negative vt-share-negative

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

# Clock insertion, skew and port register arrival after the tree, one
# session a corner
define clock_sessions
	@mkdir -p $(2)
	rm -f $(foreach corner,$(3),$(2)/$(corner).log)
	for corner in $(3); do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(abspath $(1)) CHECK_SPEF=$(abspath $(2))/$$corner.spef $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_skew.tcl) \
	    > $(2)/$$corner.log 2>&1 || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
endef

clock-skew:
	$(call clock_sessions,$(CLOCK_DB),$(LAYOUT_CHECKS)/clock_skew,slow typical fast)
	python3 flow/clock_skew.py $(LAYOUT_CHECKS)/clock_skew slow typical fast

# The output register of cov_data[0] with its clock delayed by a chain of
# buffers must fail the port register bound and the skew bound.
CLOCK_NEGATIVE := $(LAYOUT_CHECKS)/clock_skew_negative

clock-skew-negative:
	@mkdir -p $(CLOCK_NEGATIVE)
	CHECK_ODB=$(CLOCK_DB) DELAYED_ODB=$(CLOCK_NEGATIVE)/delayed.odb \
	  openroad -no_init -exit tests/cases/port_clock_delay.tcl > $(CLOCK_NEGATIVE)/delayed.log 2>&1
	$(call clock_sessions,$(CLOCK_NEGATIVE)/delayed.odb,$(CLOCK_NEGATIVE),slow)
	if python3 flow/clock_skew.py $(CLOCK_NEGATIVE) slow > $(CLOCK_NEGATIVE)/verdict.log; then \
	  echo "clock skew passed a delayed port register"; exit 1; fi
	grep -E "^FAIL slow: port register u_bins.u_read_port.cov_data\[0\]\S* \(clk, cov_data\[0\]" \
	  $(CLOCK_NEGATIVE)/verdict.log
	grep -E "^FAIL slow: clk skew \S+ ps at its flops" $(CLOCK_NEGATIVE)/verdict.log
	@echo "clock skew rejects a port register whose clock is delayed, and the skew it makes"

# Hold cells and the pins they end on (a report, for the runs table)
hold-cells:
	@mkdir -p $(LAYOUT_CHECKS)
	HOLD_DB=$(HOLD_DB) openroad -no_init -exit scripts/hold_cells.tcl > $(LAYOUT_CHECKS)/hold_cells.log 2>&1
	grep "^HOLD cells [0-9]" $(LAYOUT_CHECKS)/hold_cells.log
	grep "^HOLD cells ending" $(LAYOUT_CHECKS)/hold_cells.log

# Floorplan rules, utilization and local density on the final database
# (make check-floorplan-negative shows the same script failing)
# The base revision's utilization target is 48% of the free core
# (specification, Floorplan).
UTILIZATION_TARGET ?= 48
floorplan-final:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --db $(LAYOUT_DB) --config flow/config.mk \
	  --utilization $(UTILIZATION_TARGET)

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

# Supply pins of the two revisions: the M9 straps that are VDD and VSS must be
# the same shapes in both final databases (the final revision's sign-off
# freezes ports, pins and outline, not supply terminals)
SUPPLY_BASE_DB ?= $(LAYOUT_DB)
SUPPLY_FINAL_DB ?= $(FINAL_LAYOUT_DB)
SUPPLY_NEGATIVE := $(LAYOUT_CHECKS)/supply_pins_negative

.PHONY: supply-pins supply-pins-negative
supply-pins:
	@mkdir -p $(LAYOUT_CHECKS)
	openroad -python -exit scripts/check_supply_pins.py --base $(SUPPLY_BASE_DB) --final $(SUPPLY_FINAL_DB) \
	  > $(LAYOUT_CHECKS)/supply_pins.log 2>&1 || { grep -E "^(PASS|FAIL)|^  " $(LAYOUT_CHECKS)/supply_pins.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(LAYOUT_CHECKS)/supply_pins.log

# One strap moved 1 um must fail; any database with the grid serves, such as
# the placed one in CI (SUPPLY_NEGATIVE_DB)
SUPPLY_NEGATIVE_DB ?= $(PLACED_ODB)
supply-pins-negative:
	@mkdir -p $(SUPPLY_NEGATIVE)
	openroad -python -exit tests/cases/supply_pin_move.py $(SUPPLY_NEGATIVE_DB) $(SUPPLY_NEGATIVE)/moved.odb \
	  > $(SUPPLY_NEGATIVE)/moved.log 2>&1
	if openroad -python -exit scripts/check_supply_pins.py --base $(SUPPLY_NEGATIVE_DB) \
	  --final $(SUPPLY_NEGATIVE)/moved.odb > $(SUPPLY_NEGATIVE)/verdict.log 2>&1; then \
	  echo "supply pins passed a moved strap"; exit 1; fi
	grep -E "^FAIL supply pins VDD: 28 M9 pins in the base, 28 in the final, 1 missing and 1 new" $(SUPPLY_NEGATIVE)/verdict.log
	grep -E "^PASS supply pins VSS" $(SUPPLY_NEGATIVE)/verdict.log
	@echo "supply pins rejects a database with one VDD strap moved"
