# Final revision: the rectangular-line change applied as a patch to a copy
# under build/final, with its cases, bench and trial synthesis

FINAL := build/final
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_SIGNOFF := signoff run signoff/line_coverage_final.toml

.PHONY: final-src final-cases final-check-cases final-check-base-cases final-bench \
  final-synth-trial base-synth-trial

# Copy of rtl/, model/ and tb/ with every patch applied in name order
$(FINAL)/.applied: $(FINAL_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv)
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	cp -r rtl model tb $(FINAL)/
	for patch in $(FINAL_PATCHES); do patch -p1 --quiet --forward -d $(FINAL) < $$patch || exit 1; done
	touch $@

final-src: $(FINAL)/.applied

# Cases of the final revision, from the patched model
final-cases: final-src
	python3 $(FINAL)/model/generate_cases.py --final tests/cases/final

final-check-cases: final-src
	python3 $(FINAL)/model/generate_cases.py --final --check tests/cases/final
	python3 $(FINAL)/model/generate_rsqrt_table.py --check $(FINAL)/rtl/setup_rsqrt_table.sv

# The patched model must still give every base case as committed
final-check-base-cases: final-src
	python3 $(FINAL)/model/generate_cases.py --check tests/cases

final-bench: final-src
	$(FINAL_SIGNOFF) --only lock,design,bench --out build/signoff-final-bench

# Trial synthesis with the flow's synthesis settings, each revision in a
# work folder of its own
# The package goes first, then the other files of the patched copy
FINAL_RTL = $(abspath $(FINAL))/rtl/line_coverage_pkg.sv $$(ls $(abspath $(FINAL))/rtl/*.sv | grep -v /line_coverage_pkg.sv | xargs)
TRIAL_CORES ?= 3

define synth_trial
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(1)) \
	  FLOW_RTL="$(2)" \
	  NUM_CORES=$(TRIAL_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  clean_synth synth
	grep -E "Number of cells|Chip area" $(1)/reports/asap7/line_coverage/base/synth_stat.txt
endef

final-synth-trial: final-src
	TMPDIR=/tmp $(call synth_trial,build/synth_final,$(FINAL_RTL))

base-synth-trial:
	TMPDIR=/tmp $(call synth_trial,build/synth_base,$(FLOW_RTL))

# Setup timing of a trial netlist at SS on ideal clocks
define synth_timing
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(1)) \
	  NUM_CORES=$(TRIAL_CORES) \
	  CHECK_ODB=$(abspath $(1))/results/asap7/line_coverage/base/1_synth.odb \
	  run RUN_SCRIPT=$(abspath eco/synth_timing.tcl) RUN_LOG_NAME_STEM=synth_timing
endef

.PHONY: final-synth-timing base-synth-timing
final-synth-timing:
	$(call synth_timing,build/synth_final)

base-synth-timing:
	$(call synth_timing,build/synth_base)

# Physical build of the final revision in the frozen outline: the same flow
# and pin script on the patched RTL, in a work folder of its own. Only
# final-place stops after placement and its floorplan check (a trial of its
# utilization); final-gds runs the whole flow.
FINAL_FLOW := build/flow_final
FINAL_FLOW_RTL = $(abspath $(FINAL))/rtl/line_coverage_pkg.sv \
  $(filter-out %/line_coverage_pkg.sv,$(sort $(wildcard $(abspath $(FINAL))/rtl/*.sv)))
FINAL_LAYOUT_DB := $(FINAL_FLOW)/results/asap7/line_coverage/base/6_final.odb

.PHONY: final-place
final-place: final-src
	$(MAKE) --no-print-directory place check-floorplan $(FINAL_ARGS)

# The whole flow of the final revision to GDS in the same work folder
.PHONY: final-gds
final-gds: final-src
	$(MAKE) --no-print-directory gds $(FINAL_ARGS)

# Whole sign-off of the final revision (make signoff runs it beside the base
# revision's): its flow to GDS and picture, the frozen start database, the
# whole signoff run, the layout scripts on its database against its own
# utilization target, the four-state check of its netlist and its views.
# Every step runs however the others end, and the target fails if any did.
FINAL_UTILIZATION_TARGET := 52
# Global-route adjustments of the final revision (flow/route_layers.tcl).
# With the platform's flat 0.25, its global route left M2 at 50.3% and M4
# to M7 at 10 to 30% (grt-final), and the detailed route's first pass found
# 44,070 violations, 25,000 of them on M2 (11,760 end-of-line keep-outs),
# and took 55 minutes; the second took 71 (route-final). M2 carries the
# cells' pin access; fewer global routes on it leave that room.
FINAL_ROUTE_LAYER_ADJUST ?= M2:0.5,M3:0.35,M4-M7:0.15
# The routed ECO step ends its ECO stage (flow/Makefile.inc, ECO_ROUTE): on
# route-final2 the Vt steps left hold at -14.0 ps at FF on four scan
# inputs, 20 data pins over the slew limit and one leaf buffer's 18
# registers over the clock slew limit.
FINAL_ARGS = FLOW_WORK=$(FINAL_FLOW) FLOW_RTL="$(FINAL_FLOW_RTL)" FLOW_ARGS=ROUTE_LAYER_ADJUST=$(FINAL_ROUTE_LAYER_ADJUST) ECO_ROUTE=1 ECO_LAUNCH=0

.PHONY: signoff-final
signoff-final: final-src
	status=0; \
	$(MAKE) --no-print-directory gds images $(FINAL_ARGS) IMAGES_DIR=build/images_final || exit 1; \
	$(MAKE) --no-print-directory final-start || status=1; \
	$(FINAL_SIGNOFF) -j 8 $(RECORD) --out build/signoff/line_coverage_final || status=1; \
	$(MAKE) --no-print-directory -k layout-scripts $(FINAL_ARGS) LAYOUT_CHECKS=build/layout_checks_final \
	  UTILIZATION_TARGET=$(FINAL_UTILIZATION_TARGET) || status=1; \
	FOUR_STATE_WORK=$(abspath build/four_state_final) scripts/four_state.sh $(FINAL_FLOW)/results/asap7/line_coverage/base/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory views views-check $(FINAL_ARGS) VIEWS_DIR=build/views_final || status=1; \
	exit $$status

# Start database of the final revision's frozen checks: the base revision's
# floorplan, with its pins, built from the base revision's sign-off commit
# in a work tree of its own, not from the current scripts. That commit,
# 2174201, is tagged base-1.0; the hash stands here since a clone may carry
# the main branch without its tags.
BASE_COMMIT ?= 2174201
FINAL_START := build/final_start

.PHONY: final-start
final-start: $(FINAL_START)/2_floorplan.odb

$(FINAL_START)/2_floorplan.odb:
	@mkdir -p $(FINAL_START)
	rm -rf $(FINAL_START)/tree
	git worktree prune
	git worktree add --detach $(FINAL_START)/tree $(BASE_COMMIT)
	$(MAKE) --no-print-directory -C $(FINAL_START)/tree floorplan
	cp $(FINAL_START)/tree/build/flow/results/asap7/line_coverage/base/2_floorplan.odb $@
	git -C $(FINAL_START)/tree rev-parse HEAD > $(FINAL_START)/commit.txt
	git worktree remove --force $(FINAL_START)/tree
