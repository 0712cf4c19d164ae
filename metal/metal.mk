# Metal revision: the patched sources, their synthesis, and the change made
# on the base revision's routed database with spare cells alone

METAL_DIR      := $(BUILD)/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_STAMPS   := $(METAL_DIR)/stamps
METAL_LOGS     := $(METAL_DIR)/logs
METAL_REPORTS  := $(METAL_DIR)/reports
METAL_THREADS  := 4
METAL_PATCHES  ?= metal/rtl.patch metal/bench.patch
METAL_CONFIG   := signoff/$(TOP)_metal.toml
METAL_GRADE_CONFIG := signoff/$(TOP)_metal_1100.toml

include tools/metal.mk

.PHONY: metal-src metal-synth metal-logic metal metal-reports metal-gds metal-picture metal-scan-sim metal-signoff

# Patched sources, as for the change order
METAL_PATCHED := $(METAL_SRC)/patched

metal-src: $(METAL_PATCHED)

$(METAL_STAMPS)/src.sha: $(METAL_PATCHES) $(ECO_BASE_SOURCES) metal/design.json metal/design_1100.json scripts/eco_design.py FORCE
	$(call stamp,metal-src $(METAL_PATCHES))

$(METAL_PATCHED): $(METAL_STAMPS)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model tests design.json design_1100.json $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(METAL_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if grep -q -E '^\+\+\+ b/(tests/cases/gen_cases\.py|model/)' $(METAL_PATCHES); then \
	  cd $(METAL_SRC) && python3 tests/cases/gen_cases.py; \
	fi
	python3 scripts/eco_design.py metal/design.json $(METAL_SRC)
	python3 scripts/eco_design.py metal/design_1100.json $(METAL_SRC) --source design_1100.json
	touch $@

# Synthesis of the patched RTL, for the equivalence reference
METAL_SYNTH_DIR     := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v

metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_STAMPS)/synth.sha: $(METAL_PATCHED) $(METAL_STAMPS)/src.sha $(SDC_CLOSE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_RUN) $(METAL_THREADS) $(LIBERTY_FILES))

$(METAL_SYNTH_NETLIST): $(METAL_STAMPS)/synth.sha
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	package=$(METAL_SRC)/$(RTL_PACKAGE); \
	  sources="$$package $$(ls $(METAL_SRC)/rtl/*.sv | grep -v -x $$package)"; \
	  $(SYNTH_RUN) $(METAL_THREADS) $(METAL_SYNTH_DIR) $(SDC_CLOSE) $$sources > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(METAL_SYNTH_DIR)/synth.log || true

# New logic alone, in the spare cells' types, and the odb commands that
# create it. The metal stage then moves each new cell onto a spare.
METAL_LOGIC_SOURCE := metal/status_logic.sv
METAL_LOGIC_SDC    := metal/status_logic.sdc
METAL_LOGIC_DIR    := $(METAL_DIR)/logic
METAL_LOGIC        := $(METAL_LOGIC_DIR)/status_logic.v
METAL_SPLICE       := $(METAL_LOGIC_DIR)/splice.tcl

metal-logic: $(METAL_SPLICE)

$(METAL_STAMPS)/logic.sha: $(METAL_LOGIC_SOURCE) $(METAL_LOGIC_SDC) $(METAL_LOGIC_SYNTH_SCRIPT) tools/metal.mk FORCE
	$(call stamp,$(METAL_LOGIC_SYNTH_RUN) $(METAL_THREADS) $(LIBERTY_FILES))

$(METAL_LOGIC): $(METAL_STAMPS)/logic.sha
	rm -rf $(METAL_LOGIC_DIR)
	mkdir -p $(METAL_LOGIC_DIR)
	$(METAL_LOGIC_SYNTH_RUN) $(METAL_THREADS) $(METAL_LOGIC_DIR) $(METAL_LOGIC_SDC) $(METAL_LOGIC_SOURCE) \
	  > $(METAL_LOGIC_DIR)/synth.log 2>&1 || { tail -n 40 $(METAL_LOGIC_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(METAL_LOGIC_DIR)/synth.log || true

$(METAL_STAMPS)/splice.sha: $(METAL_LOGIC) $(METAL_SYNTH_NETLIST) scripts/eco_splice.py FORCE
	$(call stamp,eco_splice register_file status=status[3] metal.)

$(METAL_SPLICE): $(METAL_STAMPS)/splice.sha
	python3 scripts/eco_splice.py $(METAL_LOGIC) --reference $(METAL_SYNTH_NETLIST) \
	  --scope register_file --register status=status[3] --prefix metal. --output $@

# The change on the routed database
METAL_FINAL    := $(METAL_DIR)/final
METAL_DB       := $(METAL_FINAL).odb
METAL_DEF      := $(METAL_FINAL).def
METAL_NETLIST  := $(METAL_FINAL).v
METAL_SPEF     := $(METAL_FINAL).spef
METAL_GDS      := $(METAL_FINAL).gds
METAL_PICTURE  := $(METAL_FINAL).png

metal: $(METAL_DB)

# The change is made on the base's routed database before the bridge's mend,
# as in release 1.4, into $(METAL_DIR)/change, and the mend then on the metal
# revision's own database into the final one.
METAL_CHANGE     := $(METAL_DIR)/change
METAL_CHANGE_DB  := $(METAL_CHANGE)/final.odb
METAL_CHANGE_DEF := $(METAL_CHANGE)/final.def

$(METAL_STAMPS)/metal.sha: $(ROUTED_DB) $(ROUTED_SPEF) $(METAL_SPLICE) $(FLOW_TIMED) tools/metal.mk flow/metal.tcl FORCE
	$(call stamp,$(METAL_PNR_RUN) metal)

$(METAL_CHANGE_DB): $(METAL_STAMPS)/metal.sha
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS) $(METAL_CHANGE)
	rm -f $@
	FLOW_BASE=$(ROUTED_DB) FLOW_SPLICE=$(METAL_SPLICE) \
	  FLOW_RESULTS=$(METAL_CHANGE) FLOW_REPORTS=$(METAL_REPORTS) FLOW_THREADS=$(METAL_THREADS) \
	  $(METAL_PNR_RUN) flow/metal.tcl > $(METAL_LOGS)/metal.log 2>&1 \
	  || { tail -n 40 $(METAL_LOGS)/metal.log; exit 1; }
	test -s $@
	grep -h '^Metal:' $(METAL_LOGS)/metal.log
	grep -h 'Number of violations' $(METAL_LOGS)/metal.log | tail -n 1

$(METAL_CHANGE_DEF): $(METAL_CHANGE_DB)

$(METAL_STAMPS)/mend.sha: $(METAL_CHANGE_DB) $(FLOW_TIMED) flow/mend.tcl FORCE
	$(call stamp,$(PNR_RUN) mend)

$(METAL_DB): $(METAL_STAMPS)/mend.sha
	$(call mend_stage,$(METAL_CHANGE_DB),$(METAL_DIR),$(METAL_LOGS),$(METAL_REPORTS))

$(METAL_DEF) $(METAL_NETLIST) $(METAL_SPEF): $(METAL_DB)

# Equivalence of the changed netlist with the patched RTL
METAL_EQUIV_DIR := $(METAL_DIR)/equiv

.PHONY: metal-equiv
metal-equiv: $(METAL_EQUIV_DIR)/passed

$(METAL_EQUIV_DIR)/passed: $(METAL_PATCHED) $(METAL_NETLIST) $(METAL_SYNTH_NETLIST) tools/equiv.sh scripts/drop_output.py scripts/drop_spares.py
	rm -f $@
	package=$(METAL_SRC)/$(RTL_PACKAGE); \
	  sources="$$package $$(ls $(METAL_SRC)/rtl/*.sv | grep -v -x $$package)"; \
	  EQUIV_THREADS=$(METAL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_REGISTERS=$(METAL_REPORTS)/metal_registers.txt \
	  $(EQUIV_RUN) $(METAL_EQUIV_DIR) $(METAL_NETLIST) $(METAL_SYNTH_DIR)/stages $$sources
	touch $@

# Timing of the changed layout, one mode and corner a session
METAL_TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,slow fast typical,\
                          $(METAL_REPORTS)/9_timing_$(mode)_$(corner).rpt))

metal-reports: $(METAL_TIMING_REPORTS)

$(METAL_REPORTS)/9_timing_%.rpt: $(METAL_DB) $(METAL_SPEF) flow/report.tcl
	FLOW_MODE=$(call report_mode,$(word 1,$(subst _, ,$*))) FLOW_REPORT_NAME=$(word 1,$(subst _, ,$*)) \
	  FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLOW_SDC=$(call report_sdc,$(word 1,$(subst _, ,$*))) \
	  FLOW_RESULTS=$(METAL_DIR) FLOW_REPORTS=$(METAL_REPORTS) \
	  FLOW_THREADS=$(PNR_REPORT_THREADS) $(PNR_REPORT_RUN) flow/report.tcl > $(METAL_LOGS)/9_timing_$*.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/9_timing_$*.log; exit 1; }
	head -n 4 $@

# Port register skew and scan shift phase, as for the base
METAL_PORT_SKEW_LAYOUT ?= $(METAL_DIR)

.PHONY: metal-port-skew metal-shift-phase
metal-port-skew: $(call port_skew_reports,$(METAL_PORT_SKEW_LAYOUT))
	python3 scripts/check_port_skew.py --limit-ps $(PORT_SKEW_LIMIT_PS) $(call port_skew_reports,$(METAL_PORT_SKEW_LAYOUT))

$(METAL_PORT_SKEW_LAYOUT)/reports/9_port_skew_%.rpt: $(METAL_PORT_SKEW_LAYOUT)/final.odb $(METAL_PORT_SKEW_LAYOUT)/final.spef $(PORT_SKEW_INPUTS)
	$(call port_skew_session,$(METAL_PORT_SKEW_LAYOUT))

metal-shift-phase: $(METAL_DB) $(METAL_SPEF) $(METAL_NETLIST)
	$(call shift_phase,$(METAL_DIR))

# Stream out and picture
metal-gds: $(METAL_GDS)
metal-picture: $(METAL_PICTURE)

$(METAL_GDS): $(METAL_DEF) flow/gds.py
	rm -f $@
	klayout -zz -r flow/gds.py -rd design=$(METAL_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd empty='fakeram.*' > $(METAL_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/gds.log; exit 1; }
	test -s $@

$(METAL_PICTURE): $(METAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(METAL_DEF) FLOW_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/picture.tcl > $(METAL_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/picture.log; exit 1; }
	test -s $@

# Own checks of the changed layout. The chains are the base's, since the
# spare flop that the change takes keeps its place on them.
.PHONY: metal-reset-sim metal-spares metal-checks

metal-scan-sim: $(SIM_CELLS) $(METAL_NETLIST)
	$(SIM_BENCH) $(METAL_DIR)/sim/scan_shift.log "SCAN PASS" scan_shift_tb \
	  $(SIM_CELLS) $(SRAM_MODELS) $(METAL_NETLIST) tb/scan_shift_tb.sv +chains=$(LAYOUT_REPORTS)/4_scan_chains.rpt

metal-reset-sim: $(SIM_CELLS) $(METAL_SYNTH_NETLIST) $(METAL_NETLIST)
	$(foreach netlist,$(METAL_SYNTH_NETLIST) $(METAL_NETLIST),\
	  $(SIM_BENCH) $(METAL_DIR)/sim/reset_$(basename $(notdir $(netlist))).log "RESET PASS" reset_x_tb \
	    $(SIM_CELLS) $(SRAM_MODELS) $(netlist) tb/reset_x_tb.sv &&) true

metal-spares: $(METAL_DEF)
	$(call check_spares,$(METAL_DEF),$(METAL_REPORTS)/check_spares.txt)

# The GDS is made here, ahead of the sign-off runs and views that read it
metal-checks: metal-equiv metal-scan-sim metal-reset-sim metal-port-skew metal-shift-phase metal-spares $(METAL_GDS)
	python3 scripts/vt_share.py $(METAL_NETLIST)

# The metal revision's DEF before the mend must equal release 1.3's, and the
# final DEF, with the mend, its own digest
METAL_CHANGE_DIGEST := metal/change.sha256
METAL_DIGEST        := metal/final.sha256

.PHONY: metal-digest
metal-digest: $(METAL_CHANGE_DEF) $(METAL_DEF)
	python3 scripts/def_digest.py $(METAL_CHANGE_DEF) --check $(METAL_CHANGE_DIGEST)
	python3 scripts/def_digest.py $(METAL_DEF) --check $(METAL_DIGEST)

# The metal revision's bench, on the patched sources alone, for CI
.PHONY: metal-bench
metal-bench: $(METAL_PATCHED)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(METAL_DIR)/signoff/bench
	signoff run $(METAL_GRADE_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(METAL_DIR)/signoff/bench_1100

# Sign-off of the metal revision, after the own checks
metal-signoff: metal-checks
	$(MAKE) metal-signoff-runs

.PHONY: metal-signoff-runs
metal-signoff-runs: $(METAL_SYNTH_NETLIST) $(METAL_DEF) $(METAL_GDS)
	python3 scripts/power_sources.py $(METAL_DEF) --check $(METAL_CONFIG)
	python3 scripts/power_sources.py $(METAL_DEF) --check $(METAL_GRADE_CONFIG)
	status=0; signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(METAL_DIR)/signoff/full || status=1; \
	  signoff run $(METAL_GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(GRADE_FLAGS) --out $(METAL_DIR)/signoff/full_1100 || status=1; \
	  exit $$status

include metal/views.mk
