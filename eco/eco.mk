# Change order: the patched sources, their synthesis, and the change made on
# a footprint's routed database
# The patched sources, the clamp's synthesis, the splice and the equivalence
# reference are made once, in build/eco, and serve both footprints. The
# change on the routed database, its checks, views and sign-off runs are
# made in the footprint's build folder: build/eco for the released
# footprint, build/compact/eco for the compact derivative.

ECO_COMMON   := build/eco
ECO_COMMON_STAMPS := $(ECO_COMMON)/stamps
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_COMMON)/src
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_LOGS     := $(ECO_DIR)/logs
ECO_REPORTS  := $(ECO_DIR)/reports
ECO_THREADS  := 4
ECO_PATCHES  ?= eco/rtl.patch eco/bench.patch
ECO_CONFIG   := signoff/$(CONFIG)_eco.toml
ECO_GRADE_CONFIG := signoff/$(CONFIG)_eco_1100.toml

include tools/eco.mk

.PHONY: eco-src eco-synth eco-logic eco eco-reports eco-gds eco-picture eco-scan-sim eco-signoff

# Patched sources
# The copy is made afresh from the frozen sources, and the case files are
# written again when a patch changes their generator or the model. The
# change order's design.json must name the copy's files and case files.
ECO_BASE_SOURCES := $(shell find rtl tb model tests -type f -not -name '*.pyc' 2>/dev/null) design.json design_1100.json
ECO_PATCHED      := $(ECO_SRC)/patched

eco-src: $(ECO_PATCHED)

$(ECO_COMMON_STAMPS)/src.sha: $(ECO_PATCHES) $(ECO_BASE_SOURCES) eco/design.json eco/design_1100.json scripts/eco_design.py FORCE
	$(call stamp,eco-src $(ECO_PATCHES))

$(ECO_PATCHED): $(ECO_COMMON_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json design_1100.json $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if grep -q -E '^\+\+\+ b/(tests/cases/gen_cases\.py|model/)' $(ECO_PATCHES); then \
	  cd $(ECO_SRC) && python3 tests/cases/gen_cases.py; \
	fi
	python3 scripts/eco_design.py eco/design.json $(ECO_SRC)
	python3 scripts/eco_design.py eco/design_1100.json $(ECO_SRC) --source design_1100.json
	touch $@

# Synthesis of the patched RTL, as the base's, for the equivalence reference
ECO_SYNTH_DIR     := $(ECO_COMMON)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_COMMON_STAMPS)/synth.sha: $(ECO_PATCHED) $(ECO_COMMON_STAMPS)/src.sha $(SDC_CLOSE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_RUN) $(ECO_THREADS) $(LIBERTY_FILES))

$(ECO_SYNTH_NETLIST): $(ECO_COMMON_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	package=$(ECO_SRC)/$(RTL_PACKAGE); \
	  sources="$$package $$(ls $(ECO_SRC)/rtl/*.sv | grep -v -x $$package)"; \
	  $(SYNTH_RUN) $(ECO_THREADS) $(ECO_SYNTH_DIR) $(SDC_CLOSE) $$sources > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log || true
	python3 scripts/vt_share.py $@

# New logic alone, and the odb commands that splice it in. The new flops take
# the names that synthesis gives them in the patched netlist.
ECO_LOGIC_SOURCE := eco/clamp_logic.sv
ECO_LOGIC_SDC    := eco/clamp_logic.sdc
ECO_LOGIC_DIR    := $(ECO_COMMON)/logic
ECO_LOGIC        := $(ECO_LOGIC_DIR)/clamp_logic.v
ECO_SPLICE       := $(ECO_LOGIC_DIR)/splice.tcl

eco-logic: $(ECO_SPLICE)

$(ECO_COMMON_STAMPS)/logic.sha: $(ECO_LOGIC_SOURCE) $(ECO_LOGIC_SDC) $(ECO_LOGIC_SYNTH_SCRIPT) tools/eco.mk FORCE
	$(call stamp,$(ECO_LOGIC_SYNTH_RUN) $(ECO_THREADS) $(LIBERTY_FILES))

$(ECO_LOGIC): $(ECO_COMMON_STAMPS)/logic.sha
	rm -rf $(ECO_LOGIC_DIR)
	mkdir -p $(ECO_LOGIC_DIR)
	$(ECO_LOGIC_SYNTH_RUN) $(ECO_THREADS) $(ECO_LOGIC_DIR) $(ECO_LOGIC_SDC) $(ECO_LOGIC_SOURCE) \
	  > $(ECO_LOGIC_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_LOGIC_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_LOGIC_DIR)/synth.log || true

$(ECO_COMMON_STAMPS)/splice.sha: $(ECO_LOGIC) $(ECO_SYNTH_NETLIST) scripts/eco_splice.py FORCE
	$(call stamp,eco_splice $(ECO_SCOPES))

ECO_SCOPES := register_file sweep_controller lane_detector.lane

$(ECO_SPLICE): $(ECO_COMMON_STAMPS)/splice.sha
	python3 scripts/eco_splice.py $(ECO_LOGIC) --reference $(ECO_SYNTH_NETLIST) \
	  $(addprefix --scope ,$(ECO_SCOPES)) --output $@

# The change on the routed database
# The change is made on the base's routed database before the bridge's mend,
# as in release 1.4, into $(ECO_DIR)/change, and the mend then on the change
# order's own database into the final one.
ECO_FINAL    := $(ECO_DIR)/final
ECO_DB       := $(ECO_FINAL).odb
ECO_DEF      := $(ECO_FINAL).def
ECO_NETLIST  := $(ECO_FINAL).v
ECO_SPEF     := $(ECO_FINAL).spef
ECO_GDS      := $(ECO_FINAL).gds
ECO_PICTURE  := $(ECO_FINAL).png
ECO_CHAINS   := $(ECO_REPORTS)/4_scan_chains.rpt
ECO_CHANGE   := $(ECO_DIR)/change
ECO_CHANGE_DB  := $(ECO_CHANGE)/final.odb
ECO_CHANGE_DEF := $(ECO_CHANGE)/final.def

eco: $(ECO_DB)

# The base's chain report is written by scan stitching, which makes no rule
# for it
$(LAYOUT_REPORTS)/4_scan_chains.rpt: $(SCAN_STITCH_DB)

$(ECO_STAMPS)/eco.sha: $(ROUTED_DB) $(ROUTED_SPEF) $(ECO_SPLICE) $(FLOW_TIMED) tools/eco.mk flow/eco.tcl $(LAYOUT_REPORTS)/4_scan_chains.rpt FORCE
	$(call stamp,$(ECO_PNR_RUN) eco)

$(ECO_CHANGE_DB): $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_CHANGE)
	rm -f $@
	FLOW_BASE=$(ROUTED_DB) FLOW_BASE_SPEF=$(ROUTED_SPEF) FLOW_SPLICE=$(ECO_SPLICE) \
	  FLOW_BASE_CHAINS=$(LAYOUT_REPORTS)/4_scan_chains.rpt \
	  FLOW_RESULTS=$(ECO_CHANGE) FLOW_REPORTS=$(ECO_REPORTS) FLOW_THREADS=$(ECO_THREADS) \
	  $(ECO_PNR_RUN) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_LOGS)/eco.log; exit 1; }
	test -s $@
	grep -h '^ECO:' $(ECO_LOGS)/eco.log
	grep -h 'Number of violations' $(ECO_LOGS)/eco.log | tail -n 1

$(ECO_CHANGE_DEF) $(ECO_CHAINS): $(ECO_CHANGE_DB)

$(ECO_STAMPS)/mend.sha: $(ECO_CHANGE_DB) $(FLOW_TIMED) flow/mend.tcl FORCE
	$(call stamp,$(PNR_RUN) mend)

$(ECO_DB): $(ECO_STAMPS)/mend.sha
	$(call mend_stage,$(ECO_CHANGE_DB),$(ECO_DIR),$(ECO_LOGS),$(ECO_REPORTS))

$(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF): $(ECO_DB)

# Equivalence of the changed netlist with the patched RTL
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/passed: $(ECO_PATCHED) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) tools/equiv.sh scripts/drop_output.py scripts/drop_spares.py
	rm -f $@
	package=$(ECO_SRC)/$(RTL_PACKAGE); \
	  sources="$$package $$(ls $(ECO_SRC)/rtl/*.sv | grep -v -x $$package)"; \
	  EQUIV_THREADS=$(ECO_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  $(EQUIV_RUN) $(ECO_EQUIV_DIR) $(ECO_NETLIST) $(ECO_SYNTH_DIR)/stages $$sources
	touch $@

# Timing of the changed layout, one mode and corner a session
ECO_TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,slow fast typical,\
                        $(ECO_REPORTS)/9_timing_$(mode)_$(corner).rpt))

eco-reports: $(ECO_TIMING_REPORTS)

$(ECO_REPORTS)/9_timing_%.rpt: $(ECO_DB) $(ECO_SPEF) flow/report.tcl
	FLOW_MODE=$(call report_mode,$(word 1,$(subst _, ,$*))) FLOW_REPORT_NAME=$(word 1,$(subst _, ,$*)) \
	  FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLOW_SDC=$(call report_sdc,$(word 1,$(subst _, ,$*))) \
	  FLOW_RESULTS=$(ECO_DIR) FLOW_REPORTS=$(ECO_REPORTS) \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/report.tcl > $(ECO_LOGS)/9_timing_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/9_timing_$*.log; exit 1; }
	head -n 4 $@

# Port register skew of the changed layout, as for the base
ECO_PORT_SKEW_LAYOUT ?= $(ECO_DIR)

.PHONY: eco-port-skew
eco-port-skew: $(call port_skew_reports,$(ECO_PORT_SKEW_LAYOUT))
	python3 scripts/check_port_skew.py --limit-ps $(PORT_SKEW_LIMIT_PS) $(call port_skew_reports,$(ECO_PORT_SKEW_LAYOUT))

$(ECO_PORT_SKEW_LAYOUT)/reports/9_port_skew_%.rpt: $(ECO_PORT_SKEW_LAYOUT)/final.odb $(ECO_PORT_SKEW_LAYOUT)/final.spef $(PORT_SKEW_INPUTS)
	$(call port_skew_session,$(ECO_PORT_SKEW_LAYOUT))

# Scan shift phase of the changed layout, as for the base
ECO_SHIFT_PHASE_LAYOUT ?= $(ECO_DIR)

.PHONY: eco-shift-phase
eco-shift-phase: $(ECO_SHIFT_PHASE_LAYOUT)/final.odb $(ECO_SHIFT_PHASE_LAYOUT)/final.spef $(ECO_SHIFT_PHASE_LAYOUT)/final.v
	$(call shift_phase,$(ECO_SHIFT_PHASE_LAYOUT))

# Stream out and picture, as for the base
eco-gds: $(ECO_GDS)
eco-picture: $(ECO_PICTURE)

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	rm -f $@
	klayout -zz -r flow/gds.py -rd design=$(ECO_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd empty='fakeram.*' > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }
	test -s $@

# The change's new cells alone, with the macros around them
ECO_CELLS_PICTURE := $(ECO_FINAL)_new_cells.png
ECO_NEW_CELLS     := eco* *clamp*

.PHONY: eco-cells-picture
eco-cells-picture: $(ECO_CELLS_PICTURE)

$(ECO_CELLS_PICTURE): $(ECO_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ECO_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_CELLS="$(ECO_NEW_CELLS)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/picture.tcl > $(ECO_LOGS)/cells_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/cells_picture.log; exit 1; }
	grep -h '^Picture:' $(ECO_LOGS)/cells_picture.log
	test -s $@

$(ECO_PICTURE): $(ECO_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ECO_DEF) FLOW_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/picture.log; exit 1; }
	test -s $@

# Own checks of the changed layout: scan shift through the changed chains,
# and control outputs after reset
.PHONY: eco-reset-sim eco-spares eco-checks

eco-scan-sim: $(SIM_CELLS) $(ECO_NETLIST) $(ECO_CHAINS)
	$(SIM_BENCH) $(ECO_DIR)/sim/scan_shift.log "SCAN PASS" scan_shift_tb \
	  $(SIM_CELLS) $(SRAM_MODELS) $(ECO_NETLIST) tb/scan_shift_tb.sv +chains=$(ECO_CHAINS)

eco-reset-sim: $(SIM_CELLS) $(ECO_SYNTH_NETLIST) $(ECO_NETLIST)
	$(foreach netlist,$(ECO_SYNTH_NETLIST) $(ECO_NETLIST),\
	  $(SIM_BENCH) $(ECO_DIR)/sim/reset_$(basename $(notdir $(netlist))).log "RESET PASS" reset_x_tb \
	    $(SIM_CELLS) $(SRAM_MODELS) $(netlist) tb/reset_x_tb.sv &&) true

eco-spares: $(ECO_DEF)
	$(call check_spares,$(ECO_DEF),$(ECO_REPORTS)/check_spares.txt)

# The GDS is made here, ahead of the sign-off runs and views that read it
eco-checks: eco-equiv eco-scan-sim eco-reset-sim eco-port-skew eco-shift-phase eco-spares $(ECO_GDS)
	python3 scripts/vt_share.py $(ECO_NETLIST)

# The released change order's DEF before the mend must equal release 1.3's,
# and the compact one the layout judged in its trial. The final DEF, with the
# mend, is held to its own digest.
ECO_CHANGE_DIGEST := eco/$(FOOTPRINT)_change.sha256
ECO_DIGEST        := eco/$(FOOTPRINT)_final.sha256

.PHONY: eco-digest
eco-digest: $(ECO_CHANGE_DEF) $(ECO_DEF)
	@test -f $(ECO_DIGEST) || { echo "eco-digest: FAIL no digest kept for the change order on the $(FOOTPRINT) footprint"; exit 1; }
	python3 scripts/def_digest.py $(ECO_CHANGE_DEF) --check $(ECO_CHANGE_DIGEST)
	python3 scripts/def_digest.py $(ECO_DEF) --check $(ECO_DIGEST)

# The change order's bench, on the patched sources alone, for CI
.PHONY: eco-bench
eco-bench: $(ECO_PATCHED)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(ECO_DIR)/signoff/bench

# Sign-off of the change order, after the own checks. The first whole run
# needs SIGNOFF_FLAGS=--record, since runs/signoff.csv has no row for it yet.
eco-signoff: eco-checks
	$(MAKE) eco-signoff-runs

.PHONY: eco-signoff-runs
eco-signoff-runs: $(ECO_SYNTH_NETLIST) $(ECO_DEF) $(ECO_GDS)
	python3 scripts/power_sources.py $(ECO_DEF) --check $(ECO_CONFIG)
	python3 scripts/power_sources.py $(ECO_DEF) --check $(ECO_GRADE_CONFIG)
	status=0; signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/full || status=1; \
	  signoff run $(ECO_GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(GRADE_FLAGS) --out $(ECO_DIR)/signoff/full_1100 || status=1; \
	  exit $$status

include eco/views.mk
