# ORFS design configuration of line_coverage on ASAP7

export BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = line_coverage
export DESIGN_NICKNAME = line_coverage
export PLATFORM = asap7

# Sources: the package first, then every other file in rtl/
FLOW_RTL ?= rtl/line_coverage_pkg.sv $(filter-out rtl/line_coverage_pkg.sv,$(patsubst %,rtl/%,$(sort $(notdir $(wildcard $(BLOCK_ROOT)/rtl/*.sv)))))
export VERILOG_FILES = $(foreach file,$(FLOW_RTL),$(if $(filter /%,$(file)),$(file),$(BLOCK_ROOT)/$(file)))
export SDC_FILE = $(BLOCK_ROOT)/constraints/func.sdc

# Macros
MACROS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# The first Vt gives the flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# SystemVerilog packages and packed structs need the slang front end. The
# stock adder map leaves the multipliers slow, and ABC's area script, which
# maps for delay, takes more SLVT cells than the 25% allowed.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =

# Outline
# CORE_HEIGHT alone sets it. The height is rounded to an even number of rows,
# so that the die is exactly 1.5:1 with the core on the site grid, and the
# core keeps a margin of 0.864 um (16 sites, 18 M4 tracks) to the die.
# The routed base revision of the frozen RTL covered 15,071 um2 with
# standard cells and taps (route-blockcarry), 49.3% of a core 738 rows
# tall. At 746 rows (302.994 x 201.420 um) that area, with the hold and
# clock cells added since, comes to about 48%, and 8% more logic to about
# 52%, the targets of the Line coverage unit specification (Floorplan).
CORE_HEIGHT ?= 201.42
CORE_ROWS := $(shell awk 'BEGIN { print 2 * int($(CORE_HEIGHT) / 0.54 + 0.5) }')
OUTLINE := $(shell awk 'BEGIN { m = 0.864; h = $(CORE_ROWS) * 0.27; w = 1.5 * h + m; \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f", w + 2 * m, h + 2 * m, m, m, w + m, h + m }')
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(wordlist 3,6,$(OUTLINE))

# Floorplan
export FOOTPRINT_TCL = $(BLOCK_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_ROOT)/flow/floorplan.tcl
export PDN_TCL = $(BLOCK_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# Channels of 6 um left the pair logic, the tree's buffers and the read data
# no room: the global route needed 27 rip-up passes there, the gated clock
# branches through them came out 250 to 300 ps late, and hold failed at
# 2,873 endpoints (grt-frozen). At 8 um the route is met with hold repaired
# (grt-channel).
export BIN_CHANNEL = 8.0
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = *u_sync*

# Placement
# Resizing and legalisation add to what global placement packs, and the local
# density outside the bin array must stay at or below 75%.
export PLACE_DENSITY = 0.50
# Routing pushed 80 data pins past the 320 ps slew limit at SS, up to 397 ps
# (route-leaves). Repair before routing aims a quarter below the limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(BLOCK_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_ROOT)/flow/supplies.tcl

# Clock tree
# A BUFx12 tree on M5 wires. Levels are balanced across the per-stage and
# per-bin clock gates. Timing repair waits for the tree's own SDC pass.
export PRE_CTS_TCL = $(BLOCK_ROOT)/flow/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_ROOT)/flow/post_cts.tcl
export BLOCK_SDC = $(BLOCK_ROOT)/constraints/flow.sdc
# Hold margin of the repair steps: what routing takes away plus the +5 ps
# that the routed hold step aims at (specification, Clock tree). With the
# gated branches balanced, routing took 8.6 ps at FF (route-balance: +7.5 ps
# at global route, -1.1 ps extracted), so 14 ps; 20 ps had left 13,117 hold
# cells (1,198 um2) and the core at 49.5%.
export HOLD_SLACK_MARGIN = 14
# The stock metrics reports take minutes a stage and are not read.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global-route adjustments per layer over the platform's flat 0.25, from the
# clock tree's global route on (flow/route_layers.tcl). Empty keeps the
# platform's values; the final revision sets its own (eco/Makefile.inc).
export ROUTE_LAYER_ADJUST ?=
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/route_layers.tcl
# The router met its last violation by the seventh pass (route-base); passes
# beyond twenty do not converge and only cost time.
export DETAILED_ROUTE_END_ITERATION = 20
# A violation report after every pass, to see where the first pass's
# violations sit (30,848 on route-leaves)
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -verbose 1 -drc_report_iter_step 1

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(BLOCK_ROOT)/flow/final_rc.tcl
# Typical corner of the clock report (make clock-skew)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
