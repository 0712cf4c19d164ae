# Lander-PUCCH: synthesis, layout, equivalence and sign-off

TOP     := lander_pucch

# Footprint
# The released footprint builds in build, the compact derivative in
# build/compact, each from its settings file in flow/footprints.
FOOTPRINTS := released compact
FOOTPRINT  ?= released
ifeq ($(filter $(FOOTPRINT),$(FOOTPRINTS)),)
$(error FOOTPRINT must be one of $(FOOTPRINTS), not $(FOOTPRINT))
endif
export FLOW_FOOTPRINT := flow/footprints/$(FOOTPRINT).tcl
BUILD   := $(if $(filter released,$(FOOTPRINT)),build,build/$(FOOTPRINT))
CONFIG  := $(TOP)$(if $(filter released,$(FOOTPRINT)),,_$(FOOTPRINT))
STAMPS  := $(BUILD)/stamps

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SIGNOFF_CONFIG  := signoff/$(CONFIG).toml
GRADE_CONFIG    := signoff/$(CONFIG)_1100.toml
SIGNOFF_THREADS := 8
SIGNOFF_RUN      = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
GRADE_RUN        = signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS)

# Sources
RTL_PACKAGE := rtl/lander_tables_pkg.sv
RTL_FILES   := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC    := constraints/$(TOP)_func.sdc
SDC_GRADE   := constraints/$(TOP)_1100_func.sdc
# One layout serves both grades. It is synthesized and closed at the 1.1 GHz
# grade's constraints, and judged under each grade's.
SDC_CLOSE   ?= $(SDC_GRADE)
SDC_SHIFT   := constraints/$(TOP)_shift.sdc

# Slow-corner Liberty
# The first file sets the units (ps, fF). LVT and SLVT cells are mixed freely.
# The RVT sequential library is there for the clock gate cell alone, and the
# macros come last.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(LIB_DIR)/fakeram_256x64.lib \
              $(LIB_DIR)/fakeram7_64x28.lib
export LIBERTY_FILES := $(strip $(LIBERTY_SS))

# Stamps
# A stage's stamp holds a hash of its inputs' contents and of its command, and
# is rewritten only when that hash changes. Stages depend on stamps, so they
# rerun when an input changes, not when it is merely touched. Each make writes
# a next stamp of its own, since make signoff runs makes side by side.
define stamp
@mkdir -p $(@D)
@next=$@.next.$$$$; { echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$next; \
  if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

.PHONY: all synth floorplan place equiv equiv-final early checks bench bench-grade mutants ci signoff clean FORCE
all: synth

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_CLOSE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_THREADS) $(LIBERTY_FILES))

define synthesize
rm -rf $(1)/stages $@
mkdir -p $(1)
$(SYNTH_RUN) $(SYNTH_THREADS) $(1) $(SDC_CLOSE) $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 40 $(1)/synth.log; exit 1; }
$(SYNTH_SUMMARY) $(1)/synth.log || true
python3 scripts/vt_share.py $@
endef

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# Base layers
# Every layout keeps the cells, places and clock tree of release 1.4, which
# were made from the RTL before the bridge's mend. flow/base_rtl.patch gives
# that RTL back from rtl/ for the layout's synthesis, and the mend is then
# made in metal on the routed database (flow/mend.tcl). Sign-off and the
# final equivalence proof take the synthesis of rtl/ itself.
BASE_RTL_DIR      := $(BUILD)/base_rtl
BASE_RTL_PATCH    := flow/base_rtl.patch
BASE_RTL_FILES    := $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
BASE_SYNTH_DIR    := $(BUILD)/base_synth
BASE_NETLIST      := $(BASE_SYNTH_DIR)/$(TOP).v
BASE_SYNTH_STAGES := $(BASE_SYNTH_DIR)/stages

$(STAMPS)/base_rtl.sha: $(RTL_FILES) $(BASE_RTL_PATCH) FORCE
	$(call stamp,base-rtl)

$(BASE_RTL_DIR)/patched: $(STAMPS)/base_rtl.sha
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)/rtl
	cp $(RTL_FILES) $(BASE_RTL_DIR)/rtl/
	patch -d $(BASE_RTL_DIR) -p1 --forward --batch --no-backup-if-mismatch < $(BASE_RTL_PATCH)
	touch $@

$(BASE_RTL_FILES): $(BASE_RTL_DIR)/patched ;

$(STAMPS)/base_synth.sha: $(BASE_RTL_FILES) $(SDC_CLOSE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_THREADS) $(LIBERTY_FILES))

$(BASE_NETLIST): $(STAMPS)/base_synth.sha
	$(call synthesize,$(BASE_SYNTH_DIR),$(BASE_RTL_FILES))

# Layout (floorplan, place, cts, global-route, route, gds, layout-reports, views)
include flow/flow.mk

# Equivalence with the RTL, staged by synthesis's own steps
# CI proves the placed netlist, sign-off the final one. A run passes only
# when every compare point is proved.
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_DIR)/placed/passed
equiv-final: $(EQUIV_DIR)/final/passed

$(STAMPS)/equiv_placed.sha: $(BASE_RTL_FILES) $(PLACED_NETLIST) $(BASE_NETLIST) tools/equiv.sh scripts/drop_output.py scripts/drop_spares.py FORCE
	$(call stamp,$(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(LIBERTY_FILES))

$(STAMPS)/equiv_final.sha: $(RTL_FILES) $(FINAL_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh scripts/drop_output.py scripts/drop_spares.py FORCE
	$(call stamp,$(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(LIBERTY_FILES))

# The placed netlist is proved against the RTL of its base layers, the final
# one against rtl/
$(EQUIV_DIR)/placed/passed: NETLIST = $(PLACED_NETLIST)
$(EQUIV_DIR)/placed/passed: REFERENCE = $(BASE_SYNTH_STAGES) $(BASE_RTL_FILES)
$(EQUIV_DIR)/final/passed: NETLIST = $(FINAL_NETLIST)
$(EQUIV_DIR)/final/passed: REFERENCE = $(SYNTH_STAGES) $(RTL_FILES)
$(EQUIV_DIR)/%/passed: $(STAMPS)/equiv_%.sha
	rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  $(EQUIV_RUN) $(@D) $(NETLIST) $(REFERENCE)
	touch $@

# Sign-off
# Every partial run writes to a folder of its own.
early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(BUILD)/signoff/early
	$(GRADE_RUN) --early $(PLACED_DEF) --out $(BUILD)/signoff/early_1100

bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

# The bench at the 1.1 GHz grade's period
bench-grade:
	$(GRADE_RUN) --only lock,design,bench --out $(BUILD)/signoff/bench_1100

mutants:
	$(SIGNOFF_RUN) --only mutants --out $(BUILD)/signoff/mutants

# The whole run, on a layout rebuilt from the sources to GDS, under both
# grades, then the change order's own checks and whole runs on its database,
# the metal revision's, the compact derivative's, and the change order's on
# the compact derivative. Each rebuilt layout of release 1.3 is held to its
# digest.
# The configurations list the supply feed points, which must still lie on
# the layout's M8 straps. After a change that moves the main figures,
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. GRADE_FLAGS are the
# 1.1 GHz grade's, so that a grade with open items can run without
# --release.
# The own scripts and the change order's build and scripts run beside the
# base's sign-off runs, the metal revision's build and scripts and the views
# beside the change order's, and the metal revision's views beside its own,
# each into a log of its own, so that one whole sign-off run goes at a time.
SIGNOFF_FLAGS ?=
GRADE_FLAGS   ?= $(SIGNOFF_FLAGS)
SIGNOFF_LOGS  := $(BUILD)/signoff/logs

# Each footprint's routed layout, before the bridge's mend, must equal its
# release's: the released one release 1.2's, since the metal revision names
# the spare cells it uses, and the compact one release 1.3's, which chips may
# already hold. The final layout, with the mend, is held to its own digest.
# The change order's and the metal revision's digests are in eco/ and metal/.
FOOTPRINT_ROUTE_DIGEST := flow/footprints/$(FOOTPRINT)_route.sha256
FOOTPRINT_DIGEST       := flow/footprints/$(FOOTPRINT)_final.sha256
FOOTPRINT_PLACE_DIGEST := flow/footprints/$(FOOTPRINT)_place.sha256

.PHONY: layout-digest place-digest
layout-digest: $(ROUTED_DEF) $(FINAL_DEF)
	python3 scripts/def_digest.py $(ROUTED_DEF) --check $(FOOTPRINT_ROUTE_DIGEST)
	python3 scripts/def_digest.py $(FINAL_DEF) --check $(FOOTPRINT_DIGEST)

place-digest: $(PLACED_DEF)
	python3 scripts/def_digest.py $(PLACED_DEF) --check $(FOOTPRINT_PLACE_DIGEST)

# The compact derivative is built, checked and signed off from here as well,
# in build/compact, while the change order's and the metal revision's runs go.
COMPACT := $(MAKE) FOOTPRINT=compact

ifeq ($(FOOTPRINT),released)
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SIM_CELLS)
	$(MAKE) layout-digest
	python3 scripts/power_sources.py $(FINAL_DEF) --check $(SIGNOFF_CONFIG)
	python3 scripts/power_sources.py $(FINAL_DEF) --check $(GRADE_CONFIG)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	  $(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	  $(MAKE) eco-checks > $(SIGNOFF_LOGS)/eco-checks.log 2>&1 & eco=$$!; \
	  $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	  $(GRADE_RUN) $(GRADE_FLAGS) --out $(BUILD)/signoff/full_1100 || status=1; \
	  wait $$own || { echo "FAIL: own checks"; status=1; }; cat $(SIGNOFF_LOGS)/own-checks.log; \
	  wait $$eco || { echo "FAIL: change order's checks"; status=1; }; cat $(SIGNOFF_LOGS)/eco-checks.log; \
	  $(MAKE) eco-digest || status=1; \
	  $(MAKE) metal-checks > $(SIGNOFF_LOGS)/metal-checks.log 2>&1 & metal=$$!; \
	  $(MAKE) views eco-views compare-lef > $(SIGNOFF_LOGS)/views.log 2>&1 & views=$$!; \
	  $(COMPACT) compact-layout > $(SIGNOFF_LOGS)/compact-layout.log 2>&1 & compact=$$!; \
	  $(MAKE) eco-signoff-runs || status=1; \
	  wait $$metal || { echo "FAIL: metal revision's checks"; status=1; }; cat $(SIGNOFF_LOGS)/metal-checks.log; \
	  $(MAKE) metal-digest || status=1; \
	  wait $$views || { echo "FAIL: views"; status=1; }; cat $(SIGNOFF_LOGS)/views.log; \
	  wait $$compact || { echo "FAIL: compact derivative's layout"; status=1; }; cat $(SIGNOFF_LOGS)/compact-layout.log; \
	  $(COMPACT) layout-digest || status=1; \
	  $(MAKE) metal-views compare-metal-lef > $(SIGNOFF_LOGS)/metal-views.log 2>&1 & views=$$!; \
	  $(COMPACT) own-checks > $(SIGNOFF_LOGS)/compact-checks.log 2>&1 & checks=$$!; \
	  $(MAKE) metal-signoff-runs || status=1; \
	  wait $$views || { echo "FAIL: metal revision's views"; status=1; }; cat $(SIGNOFF_LOGS)/metal-views.log; \
	  wait $$checks || { echo "FAIL: compact derivative's own checks"; status=1; }; cat $(SIGNOFF_LOGS)/compact-checks.log; \
	  $(COMPACT) views compare-footprints > $(SIGNOFF_LOGS)/compact-views.log 2>&1 & views=$$!; \
	  $(COMPACT) eco-checks > $(SIGNOFF_LOGS)/compact-eco-checks.log 2>&1 & checks=$$!; \
	  $(COMPACT) footprint-signoff-runs || status=1; \
	  wait $$views || { echo "FAIL: compact derivative's views"; status=1; }; cat $(SIGNOFF_LOGS)/compact-views.log; \
	  wait $$checks || { echo "FAIL: compact change order's checks"; status=1; }; cat $(SIGNOFF_LOGS)/compact-eco-checks.log; \
	  $(COMPACT) eco-digest || status=1; \
	  $(COMPACT) eco-views compare-lef > $(SIGNOFF_LOGS)/compact-eco-views.log 2>&1 & views=$$!; \
	  $(COMPACT) eco-signoff-runs || status=1; \
	  wait $$views || { echo "FAIL: compact change order's views"; status=1; }; cat $(SIGNOFF_LOGS)/compact-eco-views.log; \
	  exit $$status
else
signoff:
	@echo "make signoff runs from the released footprint and signs off the $(FOOTPRINT) footprint as well"; exit 1
endif

# A footprint's layout to GDS, and its whole runs at both grades
.PHONY: compact-layout footprint-signoff-runs compare-footprints
compact-layout: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SIM_CELLS)

footprint-signoff-runs: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	python3 scripts/power_sources.py $(FINAL_DEF) --check $(SIGNOFF_CONFIG)
	python3 scripts/power_sources.py $(FINAL_DEF) --check $(GRADE_CONFIG)
	status=0; $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	  $(GRADE_RUN) $(GRADE_FLAGS) --out $(BUILD)/signoff/full_1100 || status=1; \
	  exit $$status

# The derivative's abstract against the released one
RELEASED_LEF := build/views/$(TOP).lef
compare-footprints: $(VIEWS_DIR)/$(TOP).lef scripts/compare_footprints.py
	$(MAKE) FOOTPRINT=released $(RELEASED_LEF)
	python3 scripts/compare_footprints.py $(RELEASED_LEF) $(VIEWS_DIR)/$(TOP).lef

# Own scripts for what the sign-off command does not measure, on the final
# layout
.PHONY: own-checks
own-checks: check-floorplan $(FINAL_NETLIST)
	python3 scripts/vt_share.py $(FINAL_NETLIST)
	$(MAKE) equiv-final
	$(MAKE) scan-sim
	$(MAKE) reset-sim
	$(MAKE) gate-rules
	$(MAKE) port-skew
	$(MAKE) shift-phase
	$(MAKE) spares-final

# Own checks
checks: check-floorplan $(PLACED_NETLIST)
	python3 scripts/vt_share.py $(PLACED_NETLIST)

# Own netlist simulations
# The kit's models are RVT only. scripts/cell_models.py copies them for the
# LVT and SLVT names.
SIM_DIR      := $(BUILD)/sim
SIM_CELLS    := $(SIM_DIR)/cells.v
KIT_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SRAM_MODELS  := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS  ?= $(LAYOUT_REPORTS)/4_scan_chains.rpt
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST) $(FINAL_NETLIST)

.PHONY: scan-sim reset-sim

$(SIM_CELLS): scripts/cell_models.py
	test -n "$(KIT_MODELS)"
	python3 scripts/cell_models.py --output $@ $(KIT_MODELS)

scan-sim: $(SIM_CELLS) $(SCAN_NETLIST)
	$(SIM_BENCH) $(SIM_DIR)/scan_shift.log "SCAN PASS" scan_shift_tb \
	  $(SIM_CELLS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv +chains=$(SCAN_CHAINS)

reset-sim: $(SIM_CELLS) $(RESET_NETLISTS)
	$(SIM_BENCH) $(SIM_DIR)/reset_rtl.log "RESET PASS" reset_x_tb \
	  $(SIM_CELLS) $(SRAM_MODELS) $(RTL_FILES) tb/reset_x_tb.sv
	$(foreach netlist,$(RESET_NETLISTS),\
	  $(SIM_BENCH) $(SIM_DIR)/reset_$(basename $(notdir $(netlist))).log "RESET PASS" reset_x_tb \
	    $(SIM_CELLS) $(SRAM_MODELS) $(netlist) tb/reset_x_tb.sv &&) true

# Clock gate rules, on the RTL
# The gate checks bind into the design, which the sign-off bench may not do,
# so they run here on every case of the bench. A run passes only with the
# bench's pass line and the gate summary, since a bench without the checks
# still passes.
GATE_RULES_DIR ?= $(SIM_DIR)/gate_rules
GATE_RULES_RTL ?= $(RTL_FILES)
BENCH_CASES     = $(shell python3 -c 'import json; print(" ".join(run.removeprefix("+case=") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: gate-rules
gate-rules: $(SIM_CELLS)
	test -n "$(BENCH_CASES)"
	status=0; for case in $(BENCH_CASES); do \
	  log=$(GATE_RULES_DIR)/$$case.log; \
	  if $(SIM_BENCH) $$log "BENCH PASS" lander_pucch_tb $(SIM_CELLS) $(SRAM_MODELS) $(GATE_RULES_RTL) \
	       tb/lander_pucch_tb.sv tb/lander_gate_checks.sv +case=$$case; then \
	    grep -q 'gate cycles' $$log && ! grep -q 'clock gates not checked' $$log \
	      || { echo "FAIL: $$case: clock gates not checked ($$log)"; status=1; }; \
	  else status=1; fi; \
	done; exit $$status

# Continuous integration, on the placed netlist
# The revisions' patched copies write their case files for minutes on one
# core, so they are made beside the rest and their benches run last.
CI_LOGS := $(BUILD)/ci

ci:
	@test "$(FOOTPRINT)" = released || { echo "make ci runs from the released footprint and places the $(FOOTPRINT) footprint as well"; exit 1; }
	mkdir -p $(CI_LOGS)
	$(MAKE) eco-src metal-src > $(CI_LOGS)/revision-sources.log 2>&1 & sources=$$!; \
	  $(COMPACT) ci-footprint > $(CI_LOGS)/compact.log 2>&1 & compact=$$!; \
	  $(MAKE) ci-base || { wait $$sources $$compact; exit 1; }; \
	  wait $$sources || { tail -n 40 $(CI_LOGS)/revision-sources.log; exit 1; }; \
	  wait $$compact || { tail -n 40 $(CI_LOGS)/compact.log; exit 1; }; \
	  grep -h 'check_floorplan:\|SIGNOFF\|spare' $(CI_LOGS)/compact.log
	$(MAKE) eco-bench
	$(MAKE) metal-bench

# A second footprint through placement, held to its placed digest, with its
# early sign-off and the floorplan and spare-cell checks
.PHONY: ci-footprint
ci-footprint: place
	$(MAKE) place-digest
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) spares

.PHONY: ci-base
ci-base: bench
	$(MAKE) bench-grade
	$(MAKE) mutants
	$(MAKE) gate-rules
	$(MAKE) place
	$(MAKE) place-digest
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) spares
	$(MAKE) scan-sim SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) reset-sim RESET_NETLISTS="$(SYNTH_NETLIST) $(PLACED_NETLIST)"

clean:
	rm -rf $(SYNTH_NETLIST) $(SYNTH_STAGES) $(BASE_RTL_DIR) $(BASE_SYNTH_DIR) $(STAMPS) $(EQUIV_DIR) $(BUILD)/signoff $(VIEWS_DIR) $(SIM_DIR)

# The change order, on either footprint; the metal revision, on the released
# footprint only
include eco/eco.mk
ifeq ($(FOOTPRINT),released)
include metal/metal.mk
else
METAL_TARGETS := metal-src metal-synth metal-logic metal metal-reports metal-gds metal-picture \
                 metal-scan-sim metal-signoff metal-equiv metal-port-skew metal-shift-phase \
                 metal-reset-sim metal-spares metal-checks metal-bench metal-signoff-runs \
                 metal-views compare-metal-lef metal-digest
.PHONY: $(METAL_TARGETS)
$(METAL_TARGETS):
	@echo "$@: the metal revision is built on the released footprint only, not on the $(FOOTPRINT) footprint"; exit 1
endif
