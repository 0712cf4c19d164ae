# Hand-off views of the metal revision

METAL_VIEWS_DIR   := $(METAL_DIR)/views
METAL_VIEW_FILES  := $(METAL_VIEWS_DIR)/$(TOP).gds $(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP).v \
                   $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS_DIR)/$(TOP)_$(corner).lib $(METAL_VIEWS_DIR)/$(TOP)_$(corner).spef) \
                   $(METAL_VIEWS_DIR)/$(TOP)_func.sdc $(METAL_VIEWS_DIR)/$(TOP)_1100_func.sdc $(METAL_VIEWS_DIR)/$(TOP)_shift.sdc
METAL_VIEWS_FLOW  := FLOW_RESULTS=$(METAL_DIR) FLOW_VIEWS=$(METAL_VIEWS_DIR) FLOW_THREADS=$(PNR_REPORT_THREADS)

.PHONY: metal-views compare-metal-lef

metal-views: $(METAL_VIEW_FILES)

# Copies of the final layout
$(METAL_VIEWS_DIR)/$(TOP).gds: $(METAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(METAL_VIEWS_DIR)/$(TOP).v: $(METAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(METAL_VIEWS_DIR)/$(TOP)_%.spef: $(METAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Timing views, one corner a session, from constraints without input drivers
$(METAL_VIEWS_DIR)/%_undriven.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(METAL_VIEWS_DIR)/$(TOP)_%.lib: $(METAL_DB) $(METAL_SPEF) $(METAL_VIEWS_DIR)/$(TOP)_func_undriven.sdc flow/views.tcl
	@mkdir -p $(METAL_LOGS)
	$(METAL_VIEWS_FLOW) FLOW_VIEW=liberty FLOW_CORNER=$* FLOW_SDC=$(METAL_VIEWS_DIR)/$(TOP)_func_undriven.sdc \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(METAL_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/views_$*.log; exit 1; }
	test -s $@

# Abstract and constraints
$(METAL_VIEWS_DIR)/$(TOP).lef: $(METAL_DB) $(METAL_SPEF) flow/views.tcl
	@mkdir -p $(@D) $(METAL_LOGS)
	$(METAL_VIEWS_FLOW) FLOW_VIEW=lef FLOW_CORNER=slow \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(METAL_LOGS)/views_lef.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/views_lef.log; exit 1; }
	test -s $@

$(METAL_VIEWS_DIR)/$(TOP)_func.sdc $(METAL_VIEWS_DIR)/$(TOP)_1100_func.sdc $(METAL_VIEWS_DIR)/$(TOP)_shift.sdc: $(METAL_VIEWS_DIR)/$(TOP)_%.sdc: $(METAL_DB) $(METAL_SPEF) flow/views.tcl
	@mkdir -p $(@D) $(METAL_LOGS)
	$(METAL_VIEWS_FLOW) FLOW_VIEW=$* FLOW_CORNER=slow FLOW_SDC=constraints/$(TOP)_$*.sdc \
	  $(PNR_REPORT_RUN) flow/views.tcl > $(METAL_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/views_$*.log; exit 1; }
	test -s $@

# The metal revision keeps the base's footprint and pins, so the two
# abstracts may differ in comments alone
compare-metal-lef: $(VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP).lef
