# Hand-off views of the change order revision

ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_VIEW_FILES  := $(ECO_VIEWS_DIR)/$(TOP).gds $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v \
                   $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(corner).lib $(ECO_VIEWS_DIR)/$(TOP)_$(corner).spef) \
                   $(ECO_VIEWS_DIR)/$(TOP)_func.sdc $(ECO_VIEWS_DIR)/$(TOP)_1100_func.sdc $(ECO_VIEWS_DIR)/$(TOP)_shift.sdc
ECO_VIEWS_FLOW  := FLOW_RESULTS=$(ECO_DIR) FLOW_VIEWS=$(ECO_VIEWS_DIR) FLOW_THREADS=$(PNR_REPORT_THREADS)

.PHONY: eco-views compare-lef

eco-views: $(ECO_VIEW_FILES)

# Copies of the final layout
$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP).v: $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP)_%.spef: $(ECO_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Timing views, one corner a session, from constraints without input drivers
$(ECO_VIEWS_DIR)/%_undriven.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_DB) $(ECO_SPEF) $(ECO_VIEWS_DIR)/$(TOP)_func_undriven.sdc flow/views.tcl
	@mkdir -p $(ECO_LOGS)
	$(ECO_VIEWS_FLOW) FLOW_VIEW=liberty FLOW_CORNER=$* FLOW_SDC=$(ECO_VIEWS_DIR)/$(TOP)_func_undriven.sdc \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(ECO_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/views_$*.log; exit 1; }
	test -s $@

# Abstract and constraints
$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_DB) $(ECO_SPEF) flow/views.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	$(ECO_VIEWS_FLOW) FLOW_VIEW=lef FLOW_CORNER=slow \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(ECO_LOGS)/views_lef.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/views_lef.log; exit 1; }
	test -s $@

$(ECO_VIEWS_DIR)/$(TOP)_func.sdc $(ECO_VIEWS_DIR)/$(TOP)_1100_func.sdc $(ECO_VIEWS_DIR)/$(TOP)_shift.sdc: $(ECO_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO_DB) $(ECO_SPEF) flow/views.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	$(ECO_VIEWS_FLOW) FLOW_VIEW=$* FLOW_CORNER=slow FLOW_SDC=constraints/$(TOP)_$*.sdc \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(ECO_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/views_$*.log; exit 1; }
	test -s $@

# The chip places either revision in the same footprint, so the two abstracts
# may differ in comments alone
compare-lef: $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef
