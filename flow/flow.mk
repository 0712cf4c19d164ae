# Layout stages, each saving a database in $(LAYOUT_DIR)

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
OPENROAD       ?= openroad

FLOORPLAN_DB   := $(LAYOUT_DIR)/1_floorplan.odb
FLOORPLAN_DEF  := $(LAYOUT_DIR)/1_floorplan.def
SCAN_SWAP_DB   := $(LAYOUT_DIR)/2_scan_swap.odb
GLOBAL_DB      := $(LAYOUT_DIR)/3_global_place.odb
SCAN_STITCH_DB := $(LAYOUT_DIR)/4_scan_stitch.odb
PLACED_DB      := $(LAYOUT_DIR)/5_place.odb
PLACED_DEF     := $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/5_place.v
PLACED_PICTURE := $(LAYOUT_DIR)/5_place.png

FLOW_COMMON := flow/settings.tcl flow/flow.mk tools/tools.mk

export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC     := $(SDC_FUNC)
export FLOW_RESULTS := $(LAYOUT_DIR)
export FLOW_REPORTS := $(LAYOUT_REPORTS)
export FLOW_THREADS := $(PNR_THREADS)

# One stage: its script, its log, and the log's tail when it fails
define layout_stage
@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
rm -f $@
$(3) $(PNR_RUN) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
  || { tail -n 40 $(LAYOUT_LOGS)/$(2).log; exit 1; }
test -s $@
endef

.PHONY: floorplan place check-floorplan

floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(PLACED_PICTURE)

# Floorplan: outline, macros, rows and taps, power grid, pins
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl FORCE
	$(call stamp,$(PNR_RUN) floorplan)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)
	grep -h '^Floorplan:\|^Macros: band' $(LAYOUT_LOGS)/1_floorplan.log

$(FLOORPLAN_DEF): $(FLOORPLAN_DB)

# Scan flops in place of plain flops
$(STAMPS)/scan_swap.sha: $(FLOORPLAN_DB) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR_RUN) scan_swap)

$(SCAN_SWAP_DB): $(STAMPS)/scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,2_scan_swap)

# Global placement, timing driven
$(STAMPS)/global_place.sha: $(SCAN_SWAP_DB) $(FLOW_COMMON) flow/place.tcl FORCE
	$(call stamp,$(PNR_RUN) global_place)

$(GLOBAL_DB): $(STAMPS)/global_place.sha
	$(call layout_stage,flow/place.tcl,3_global_place,FLOW_PLACE_STEP=global)

# Scan chains stitched by place
$(STAMPS)/scan_stitch.sha: $(GLOBAL_DB) $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR_RUN) scan_stitch)

$(SCAN_STITCH_DB): $(STAMPS)/scan_stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,4_scan_stitch)

# Repair and detailed placement
$(STAMPS)/place.sha: $(SCAN_STITCH_DB) $(FLOW_COMMON) flow/place.tcl FORCE
	$(call stamp,$(PNR_RUN) place)

$(PLACED_DB): $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,5_place,FLOW_PLACE_STEP=detail)
	cat $(LAYOUT_REPORTS)/5_place_timing.rpt

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

# The router draws no picture, so OpenROAD draws it from the DEF
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/picture.log; exit 1; }
	test -s $@

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --report $(LAYOUT_REPORTS)/check_floorplan.txt
