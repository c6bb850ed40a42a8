# Hand-off views of a routed database, included by the top Makefile
# Another revision passes its own database and folder, such as
# make views VIEWS_DB=build/final/6_final.odb VIEWS_DIR=build/final/views

VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEW = $(VIEWS_DIR)/line_coverage

.PHONY: views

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
