# Hand-off views of a routed database, included by the top Makefile
# Another revision passes its own database and folder, such as
# make views VIEWS_DB=FINAL/6_final.odb VIEWS_DIR=build/views_final

VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEW = $(VIEWS_DIR)/line_coverage

.PHONY: views views-check views-check-negative

views: $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEWS_CORNERS:%=$(VIEW)_%.lib) \
  $(VIEWS_CORNERS:%=$(VIEW)_%.spef) $(VIEWS_MODES:%=$(VIEW)_%.sdc)

# One OpenROAD session in the flow's environment: script, log name, variables
define views_session
	@mkdir -p $(VIEWS_LOGS)
	$(3) VIEWS_ODB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_DIR)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=views_$(2) \
	  > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

$(VIEW).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW).lef $(VIEW).v &: $(VIEWS_DB) flow/views_write.tcl
	$(call views_session,flow/views_write.tcl,write)
	test -s $(VIEW).lef && test -s $(VIEW).v

# The platform has one set of extraction rules, so TT and FF take copies of
# the one extraction.
$(VIEW)_SS.spef: $(VIEWS_DB) flow/views_extract.tcl flow/final_rc.tcl
	$(call views_session,flow/views_extract.tcl,extract,VIEWS_SPEF=$(abspath $@))
	test -s $@

$(VIEW)_TT.spef $(VIEW)_FF.spef: $(VIEW)_SS.spef
	cp $< $@

# Each mode's session also writes its constraints without driving cells,
# and the timing models are written from the functional ones.
$(VIEW)_%.sdc $(VIEWS_LOGS)/%_model.sdc: constraints/%.sdc $(VIEWS_CORNERS:%=$(VIEW)_%.spef) flow/views_sdc.tcl flow/views_corners.tcl
	$(call views_session,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$*)
	test -s $(VIEW)_$*.sdc && test -s $(VIEWS_LOGS)/$*_model.sdc

$(VIEW)_%.lib: $(VIEWS_LOGS)/func_model.sdc $(VIEW)_%.spef flow/views_model.tcl flow/views_corners.tcl
	$(call views_session,flow/views_model.tcl,model_$*,VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(abspath $<))
	test -s $@

# Views read back
# The pins of the abstract and the netlist's ports against the database, the
# layout's top cell, the netlist with its SPEF and each mode's SDC in the
# timer, and each timing model in a netlist that instantiates it. Every session runs, and the
# verdict then fails on a missing log, a warning or a mismatch.
define views_check
	@mkdir -p $(2)
	rm -f $(2)/*.log
	-$(OPENROAD) -python -exit scripts/views_pins.py --db $(VIEWS_DB) > $(2)/pins.log 2>&1
	-for mode in $(VIEWS_MODES); do \
	  CHECK_VIEWS=$(abspath $(1)) CHECK_WORK=$(abspath $(2)) CHECK_MODE=$$mode \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_views.tcl) RUN_LOG_NAME_STEM=views_check_$$mode \
	    > $(2)/$$mode.log 2>&1; \
	done
	-for corner in $(VIEWS_CORNERS); do \
	  CHECK_VIEWS=$(abspath $(1)) CHECK_WORK=$(abspath $(2)) CHECK_CORNER=$$corner \
	    sta -no_init -exit scripts/check_views.tcl > $(2)/model_$$corner.log 2>&1; \
	done
endef

views-check:
	$(call views_check,$(VIEWS_DIR),$(VIEWS_CHECK))
	python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_CHECK)

# Bad views: one pin of the abstract moved and one renamed, an SDC that
# names a port the block does not have, the FF SPEF cut after half of its
# nets and an empty TT model. The other views are links to the good ones.
VIEWS_BAD := $(VIEWS_CHECK)_negative/views
VIEWS_BAD_CHECK := $(VIEWS_CHECK)_negative/check

views-check-negative:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	for view in $(notdir $(wildcard $(VIEW).* $(VIEW)_*.*)); do \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/$$view; \
	done
	python3 tests/cases/views_break.py $(VIEWS_DIR) $(VIEWS_BAD)
	$(call views_check,$(VIEWS_BAD),$(VIEWS_BAD_CHECK))
	if python3 scripts/check_views.py $(VIEWS_BAD) $(VIEWS_BAD_CHECK) > $(VIEWS_BAD_CHECK)/verdict.log; then \
	  echo "views check passed bad views"; exit 1; fi
	grep -E "^FAIL lef: 1 pins differ: cov_data\[5\]$$" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^FAIL lef: 1 pins missing: line_data\[3\]$$" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^FAIL lef: 1 pins not in the database: line_data\[128\]$$" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^    .*WARNING.*cov_readyy" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^    FF: loaded nets without parasitics" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^FAIL sdc func:" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^FAIL sdc shift:" $(VIEWS_BAD_CHECK)/verdict.log
	grep -E "^FAIL model TT: .* missing or empty" $(VIEWS_BAD_CHECK)/verdict.log
	@echo "views check rejects a moved pin, a renamed pin, an unknown port, a cut SPEF and an empty model"
