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

FLOW_COMMON := flow/settings.tcl $(FLOW_FOOTPRINT) flow/flow.mk tools/tools.mk

export FLOW_NETLIST := $(BASE_NETLIST)
export FLOW_SDC     := $(SDC_CLOSE)
export FLOW_SHIFT_SDC := $(SDC_SHIFT)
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
$(STAMPS)/floorplan.sha: $(BASE_NETLIST) $(SDC_CLOSE) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/pin_places.tcl flow/spares.tcl FORCE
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
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(FLOW_FOOTPRINT) \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --report $(LAYOUT_REPORTS)/check_floorplan.txt

# Spare cells held to their plan on a placed or final DEF: the groups, every
# site within reach of a free flop, tied inputs, flops on chains and leaves.
# The reach and halo are those of flow/settings.tcl.
# The compact core has 14% fewer free rows, so fewer groups cover it.
SPARE_MIN_GROUPS := $(if $(filter released,$(FOOTPRINT)),60,54)
SPARE_LEFS        = $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef
check_spares      = python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS) --min-groups $(SPARE_MIN_GROUPS) \
                      --max-distance-um 20 --macro-halo-um 2.0 --report $(2)

.PHONY: spares spares-final
spares: $(PLACED_DEF)
	$(call check_spares,$(PLACED_DEF),$(LAYOUT_REPORTS)/5_place_spares.txt)

spares-final: $(FINAL_DEF)
	$(call check_spares,$(FINAL_DEF),$(LAYOUT_REPORTS)/9_spares.txt)

# Clock tree, repair at both corners and in both modes
CTS_DB          := $(LAYOUT_DIR)/6_cts.odb
GLOBAL_ROUTE_DB := $(LAYOUT_DIR)/7_global_route.odb
ROUTED_DB       := $(LAYOUT_DIR)/8_route.odb
ROUTED_DEF      := $(LAYOUT_DIR)/8_route.def
ROUTED_SPEF     := $(LAYOUT_DIR)/8_route.spef
FINAL           := $(LAYOUT_DIR)/final
FINAL_DB        := $(FINAL).odb
FINAL_DEF       := $(FINAL).def
FINAL_NETLIST   := $(FINAL).v
FINAL_SPEF      := $(FINAL).spef
FINAL_GDS       := $(FINAL).gds
FINAL_PICTURE   := $(FINAL).png
FLOW_TIMED      := $(FLOW_COMMON) $(SDC_CLOSE) $(SDC_SHIFT)

.PHONY: cts global-route route gds layout-reports views

cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(FINAL_DB) $(FINAL_PICTURE)
gds: $(FINAL_GDS)

$(STAMPS)/cts.sha: $(PLACED_DB) $(FLOW_TIMED) flow/cts.tcl FORCE
	$(call stamp,$(PNR_RUN) cts)

$(CTS_DB): $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,6_cts)
	grep -h '^Clock tree: [0-9]' $(LAYOUT_LOGS)/6_cts.log
	cat $(LAYOUT_REPORTS)/6_cts_timing.rpt

# Global route with no overflow, and repair on its parasitics
$(STAMPS)/global_route.sha: $(CTS_DB) $(FLOW_TIMED) flow/global_route.tcl FORCE
	$(call stamp,$(PNR_RUN) global_route)

$(GLOBAL_ROUTE_DB): $(STAMPS)/global_route.sha
	$(call layout_stage,flow/global_route.tcl,7_global_route)
	cat $(LAYOUT_REPORTS)/7_global_route_timing.rpt

# Detailed route, repair on extracted wires and fill
$(STAMPS)/route.sha: $(GLOBAL_ROUTE_DB) $(FLOW_TIMED) flow/route.tcl FORCE
	$(call stamp,$(PNR_RUN) route)

$(ROUTED_DB): $(STAMPS)/route.sha
	$(call layout_stage,flow/route.tcl,8_route)
	grep -h 'Number of violations' $(LAYOUT_LOGS)/8_route.log | tail -n 1

$(ROUTED_DEF) $(ROUTED_SPEF): $(ROUTED_DB)

# The bridge's mend in metal, and the final database, DEF, netlist and SPEF
$(STAMPS)/mend.sha: $(ROUTED_DB) $(FLOW_TIMED) flow/mend.tcl FORCE
	$(call stamp,$(PNR_RUN) mend)

# The mend of a routed database $(1) into the folder $(2), with its log in
# $(3) and reports in $(4)
define mend_stage
@mkdir -p $(3) $(4)
rm -f $@
FLOW_MEND_START=$(1) FLOW_RESULTS=$(2) FLOW_REPORTS=$(4) $(PNR_RUN) flow/mend.tcl > $(3)/mend.log 2>&1 \
  || { tail -n 40 $(3)/mend.log; exit 1; }
test -s $@
grep -h '^Mend:' $(3)/mend.log
grep -h 'Number of violations' $(3)/mend.log | tail -n 1
endef

$(FINAL_DB): $(STAMPS)/mend.sha
	$(call mend_stage,$(ROUTED_DB),$(LAYOUT_DIR),$(LAYOUT_LOGS),$(LAYOUT_REPORTS))

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DB)

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FINAL_DEF) FLOW_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/picture.tcl > $(LAYOUT_LOGS)/final_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/final_picture.log; exit 1; }
	test -s $@

# Stream out with the kit's cell layouts. The SRAMs have no layout and stay
# empty cells.
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef
KIT_GDS  := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	rm -f $@
	klayout -zz -r flow/gds.py -rd design=$(FINAL_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd empty='fakeram.*' > $(LAYOUT_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/gds.log; exit 1; }
	test -s $@

# Timing of the final layout, one mode and corner a session
# The grade's reports are func mode under the 1.1 GHz grade's constraints.
REPORT_MODES   := func grade shift
report_mode     = $(if $(filter grade,$(1)),func,$(1))
report_sdc      = $(if $(filter grade,$(1)),$(SDC_GRADE),constraints/$(TOP)_$(1).sdc)
TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,slow fast typical,\
                    $(LAYOUT_REPORTS)/9_timing_$(mode)_$(corner).rpt))

layout-reports: $(TIMING_REPORTS)

$(LAYOUT_REPORTS)/9_timing_%.rpt: $(FINAL_DB) $(FINAL_SPEF) flow/report.tcl
	FLOW_MODE=$(call report_mode,$(word 1,$(subst _, ,$*))) FLOW_REPORT_NAME=$(word 1,$(subst _, ,$*)) \
	  FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLOW_SDC=$(call report_sdc,$(word 1,$(subst _, ,$*))) \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/report.tcl > $(LAYOUT_LOGS)/9_timing_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/9_timing_$*.log; exit 1; }
	head -n 4 $@

# Port register skew from the mean clock arrival, on a final layout folder,
# one mode and corner a session. PORT_SKEW_LAYOUT can name a copy.
PORT_SKEW_LAYOUT   ?= $(LAYOUT_DIR)
PORT_SKEW_LIMIT_PS ?= 30
PORT_SKEW_INPUTS   := flow/port_skew.tcl flow/settings.tcl $(FLOW_FOOTPRINT) $(SDC_FUNC) $(SDC_SHIFT)
port_skew_reports   = $(foreach mode,func shift,$(foreach corner,slow typical fast,\
                        $(1)/reports/9_port_skew_$(mode)_$(corner).rpt))

define port_skew_session
@mkdir -p $(1)/reports $(1)/logs
rm -f $@
FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
  FLOW_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc FLOW_RESULTS=$(1) FLOW_REPORTS=$(1)/reports \
  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/port_skew.tcl > $(1)/logs/9_port_skew_$*.log 2>&1 \
  || { tail -n 20 $(1)/logs/9_port_skew_$*.log; exit 1; }
test -s $@
endef

.PHONY: port-skew
port-skew: $(call port_skew_reports,$(PORT_SKEW_LAYOUT))
	python3 scripts/check_port_skew.py --limit-ps $(PORT_SKEW_LIMIT_PS) $(call port_skew_reports,$(PORT_SKEW_LAYOUT))

$(PORT_SKEW_LAYOUT)/reports/9_port_skew_%.rpt: $(PORT_SKEW_LAYOUT)/final.odb $(PORT_SKEW_LAYOUT)/final.spef $(PORT_SKEW_INPUTS)
	$(call port_skew_session,$(PORT_SKEW_LAYOUT))

# Scan shift with clk_ring moved against clk_core, then capture with one
# clock pulsed alone, on a final layout folder, one corner a session. The
# shift constraints drop the hold checks between the clocks on the strength
# of the scan enable check, so that check runs first on the same netlist.
# SHIFT_PHASE_LAYOUT can name a copy.
SHIFT_PHASE_LAYOUT  ?= $(LAYOUT_DIR)
SHIFT_PHASE_SDC     ?= $(SDC_SHIFT)
SHIFT_PHASE_OFFSETS ?= 0 100 -100
SHIFT_PHASE_CORNERS := slow typical fast
CAPTURE_PERIOD_PS   ?= 10000

define shift_phase
@mkdir -p $(1)/reports $(1)/logs
python3 scripts/check_scan_enable.py $(1)/final.v --liberty $(LIBERTY_FILES) > $(1)/reports/9_scan_enable.rpt \
  || { cat $(1)/reports/9_scan_enable.rpt; exit 1; }
cat $(1)/reports/9_scan_enable.rpt
rm -f $(foreach corner,$(SHIFT_PHASE_CORNERS),$(1)/reports/9_shift_phase_$(corner).rpt $(1)/reports/9_capture_$(corner).rpt)
for corner in $(SHIFT_PHASE_CORNERS); do \
  FLOW_CORNER=$$corner FLOW_RESULTS=$(1) FLOW_REPORTS=$(1)/reports FLOW_SDC=$(SHIFT_PHASE_SDC) \
    FLOW_SHIFT_OFFSETS="$(SHIFT_PHASE_OFFSETS)" FLOW_CAPTURE_PERIOD=$(CAPTURE_PERIOD_PS) \
    FLOW_THREADS=$(PNR_REPORT_THREADS) \
    $(PNR_REPORT_RUN) flow/shift_phase.tcl > $(1)/logs/9_shift_phase_$$corner.log 2>&1 \
    || { tail -n 20 $(1)/logs/9_shift_phase_$$corner.log; exit 1; }; \
done
status=0; for corner in $(SHIFT_PHASE_CORNERS); do \
  report=$(1)/reports/9_shift_phase_$$corner.rpt; \
  sed -n '/^offset_ps/,/^$$/p' $$report; \
  grep -x "shift phase $$corner: PASS" $$report \
    || { grep "^shift phase" $$report || echo "shift phase $$corner: FAIL (no verdict in $$report)"; status=1; }; \
  report=$(1)/reports/9_capture_$$corner.rpt; \
  sed -n '/^pulsed .* setup_n/,/^$$/p;/^from .* earliest_ps/,/^$$/p' $$report; \
  grep -x "capture $$corner: PASS" $$report \
    || { grep "^capture" $$report || echo "capture $$corner: FAIL (no verdict in $$report)"; status=1; }; \
done; exit $$status
endef

.PHONY: shift-phase
shift-phase: $(SHIFT_PHASE_LAYOUT)/final.odb $(SHIFT_PHASE_LAYOUT)/final.spef $(SHIFT_PHASE_LAYOUT)/final.v
	$(call shift_phase,$(SHIFT_PHASE_LAYOUT))

# Hand-off views
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction. The timing views are written from constraints without the input
# drivers, which would count into every arc.
VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES   := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
                $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_1100_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%_undriven.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_DIR)/$(TOP)_func_undriven.sdc flow/views.tcl
	FLOW_VIEW=liberty FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_DIR) FLOW_SDC=$(VIEWS_DIR)/$(TOP)_func_undriven.sdc \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/views_$*.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl
	@mkdir -p $(@D)
	FLOW_VIEW=lef FLOW_CORNER=slow FLOW_VIEWS=$(VIEWS_DIR) \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_lef.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/views_lef.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_1100_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl
	@mkdir -p $(@D)
	FLOW_VIEW=$* FLOW_CORNER=slow FLOW_VIEWS=$(VIEWS_DIR) FLOW_SDC=constraints/$(TOP)_$*.sdc \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/views_$*.log; exit 1; }
	test -s $@
