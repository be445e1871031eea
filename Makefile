# d2dcap: synthesis, layout, views and checks
#
# Each stage runs only when the contents of its inputs changed since its last run (tools/stamp.sh).
# Results go to $(BUILD); logs to $(BUILD)/logs.

include tools/tools.mk
include flow/config.mk

BUILD ?= build
STAMP := tools/stamp.sh
LOGS := $(BUILD)/logs
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
PHY_VIEWS := $(VIEWS_DIR)/d2d_rxphy.lef $(VIEWS_DIR)/d2d_rxphy_ss.lib $(VIEWS_DIR)/d2d_rxphy_tt.lib $(VIEWS_DIR)/d2d_rxphy_ff.lib
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/config.mk tools/tools.mk tools/layout_hooks.tcl
space := $(subst ,, )
as_text = text:$(subst $(space),+,$(strip $(1)))

export DESIGN_TOP TOP_PARAMETERS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS
export SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_SLOW_LIBS MACRO_TYPICAL_LIBS MACRO_FAST_LIBS
export DONT_USE FUNC_SDC CAPTURE_SDC SHIFT_SDC SIGNOFF_SDC_DIR THREADS SYNTH_EFFORT BUILD VIEWS_DIR
export SDC_FILES := $(FUNC_SDC)
export SYNTH_DIR := $(BUILD)/synth
export RTL_LIST := $(SYNTH_DIR)/rtl.f

.PHONY: ci all synth floorplan place cts route final gds picture readme-picture views handoff test signoff signoff-1-1 signoff-1-2 early clean-layout
.PHONY: test-rtl test-netlist equiv signoff-function ci-base ci-final ci-checks ci-function ci-netlist ci-tests
.PHONY: check-placed check-clocks check-routed check-capture check-shift check-bumps bump-map ir-estimate ir-layers grid-trial
.PHONY: stage-floorplan stage-scan-swap stage-pdn stage-place-global stage-scan-stitch stage-place
.PHONY: stage-cts stage-route stage-eco stage-finish

all: final

# A layout stage: $(1) name, $(2) script, $(3) result, $(4) inputs
define run_stage
	@mkdir -p $(dir $(3)) $(LOGS)
	@if [ -f $(3) ] && $(STAMP) check $(BUILD)/stamps/$(1) $(4); then \
	  echo "$(1): inputs unchanged, $(3) stands"; \
	else \
	  echo "$(1): running $(2), log $(LOGS)/$(1).log"; \
	  rm -f $(BUILD)/stamps/$(1); \
	  hash=$$($(STAMP) hash $(4)) || exit 1; \
	  $(LAYOUT_RUN) -log $(LOGS)/$(1).log $(2) > /dev/null && [ -f $(3) ] && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/$(1) || { echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; }; \
	fi
endef

# Views of the PHY tap macro
views:
	python3 views/gen_phy_views.py --out $(VIEWS_DIR)

$(PHY_VIEWS): $(wildcard views/gen_phy_views.py)
	python3 views/gen_phy_views.py --out $(VIEWS_DIR)

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(CONSTRAINTS) $(PHY_VIEWS) tools/synth.tcl tools/tools.mk flow/config.mk \
  $(call as_text,$(TOP_PARAMETERS)) $(call as_text,$(DONT_USE)) $(call as_text,$(VT_FLAVOURS)) $(call as_text,$(SYNTH_EFFORT))

synth: $(PHY_VIEWS)
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@printf '%s\n' $(RTL_FILES) > $(RTL_LIST).new
	@cmp -s $(RTL_LIST).new $(RTL_LIST) || mv $(RTL_LIST).new $(RTL_LIST)
	@rm -f $(RTL_LIST).new
	@if [ -f $(SYNTH_DIR)/$(DESIGN_TOP).v ] && $(STAMP) check $(BUILD)/stamps/synth $(SYNTH_INPUTS); then \
	  echo "synth: inputs unchanged, $(SYNTH_DIR)/$(DESIGN_TOP).v stands"; \
	else \
	  echo "synth: running, log $(LOGS)/synth.log"; \
	  rm -f $(BUILD)/stamps/synth; \
	  hash=$$($(STAMP) hash $(SYNTH_INPUTS)) || exit 1; \
	  $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/synth || { echo "synth: failed, see $(LOGS)/synth.log"; exit 1; }; \
	fi

# Floorplan: outline, macros, pins and blockages; scan flops; power grid
stage-floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl,$(BUILD)/floorplan/1_floorplan.odb,\
	  $(SYNTH_DIR)/$(DESIGN_TOP).v $(CONSTRAINTS) $(PHY_VIEWS) flow/floorplan.tcl $(FLOW_COMMON) views/north_pins.txt)

stage-scan-swap: stage-floorplan
	$(call run_stage,scan_swap,flow/scan_swap.tcl,$(BUILD)/floorplan/2_scan.odb,\
	  $(BUILD)/floorplan/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))

stage-pdn: stage-scan-swap
	$(call run_stage,pdn,flow/pdn.tcl,$(BUILD)/floorplan/3_pdn.odb,\
	  $(BUILD)/floorplan/2_scan.odb flow/pdn.tcl flow/pdn_grid.tcl $(FLOW_COMMON) $(PHY_VIEWS))

floorplan: stage-pdn
	python3 flow/bumps.py --def $(BUILD)/floorplan/3_pdn.def --lef $(VIEWS_DIR)/d2d_rxphy.lef \
	  --out $(BUILD)/floorplan/power.sources.toml --report $(BUILD)/floorplan/bumps.txt

# The sign-off's bump map (signoff/$(DESIGN_TOP).bumps.toml) is the one that flow/bumps.py writes
# for this floorplan: bump-map copies it there, check-bumps fails when the two differ
bump-map: floorplan
	cp $(BUILD)/floorplan/power.sources.toml signoff/$(DESIGN_TOP).bumps.toml

check-bumps: floorplan
	@grep -v '^#' $(BUILD)/floorplan/power.sources.toml > $(BUILD)/floorplan/bumps_flow.toml
	@grep -v '^#' signoff/$(DESIGN_TOP).bumps.toml > $(BUILD)/floorplan/bumps_signoff.toml
	@if cmp -s $(BUILD)/floorplan/bumps_flow.toml $(BUILD)/floorplan/bumps_signoff.toml; then \
	  echo "PASS bump_map (signoff/$(DESIGN_TOP).bumps.toml as flow/bumps.py writes it for this floorplan)"; \
	else \
	  echo "FAIL bump_map: signoff/$(DESIGN_TOP).bumps.toml differs from $(BUILD)/floorplan/power.sources.toml (make bump-map)"; \
	  exit 1; \
	fi

# Placement: global placement, scan stitching by location, then legal placement and repair
stage-place-global: floorplan
	$(call run_stage,place_global,flow/place_global.tcl,$(BUILD)/place/4_global.odb,\
	  $(BUILD)/floorplan/3_pdn.odb $(CONSTRAINTS) flow/place_global.tcl flow/port_buffers.tcl flow/port_registers.tcl $(FLOW_COMMON))

stage-scan-stitch: stage-place-global
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl,$(BUILD)/place/5_stitched.odb,\
	  $(BUILD)/place/4_global.odb flow/scan_stitch.tcl flow/port_buffers.tcl $(FLOW_COMMON))

stage-place: stage-scan-stitch
	$(call run_stage,place,flow/place.tcl,$(BUILD)/place/$(DESIGN_TOP)_placed.odb,\
	  $(BUILD)/place/5_stitched.odb $(CONSTRAINTS) flow/place.tcl $(FLOW_COMMON))

place: stage-place

# Clock trees and repair behind them
stage-cts: place
	$(call run_stage,cts,flow/cts.tcl,$(BUILD)/cts/$(DESIGN_TOP)_cts.odb,\
	  $(BUILD)/place/$(DESIGN_TOP)_placed.odb $(CONSTRAINTS) flow/cts.tcl $(FLOW_COMMON))

cts: stage-cts

# Global and detailed routing
stage-route: cts
	$(call run_stage,route,flow/route.tcl,$(BUILD)/route/$(DESIGN_TOP)_routed.odb,\
	  $(BUILD)/cts/$(DESIGN_TOP)_cts.odb $(CONSTRAINTS) flow/route.tcl $(FLOW_COMMON))

route: stage-route

# ECO on the routed database, then fill and the final database, DEF and netlist
stage-eco: route
	$(call run_stage,eco,flow/eco.tcl,$(BUILD)/final/8_eco.odb,\
	  $(BUILD)/route/$(DESIGN_TOP)_routed.odb $(CONSTRAINTS) flow/eco.tcl $(FLOW_COMMON))

stage-finish: stage-eco
	$(call run_stage,finish,flow/finish.tcl,$(BUILD)/final/$(DESIGN_TOP).odb,\
	  $(BUILD)/final/8_eco.odb flow/finish.tcl $(FLOW_COMMON))

final: stage-functional-finish

# Release 1.1 is a functional ECO on the routed layout of release 1.0, which is rebuilt from history:
# flow/base_checkout.sh writes the sources of BASE_COMMIT to $(BASE_DIR)/src, and that commit's own
# Makefile builds its layout into $(BASE_BUILD), as from a clean checkout of it. The stages above
# (floorplan to finish) lay out the present RTL from scratch; they are not the release's layout.
BASE_COMMIT := 771ea9bd0053581a67d73888a6ad3006e7ff74f7
BASE_DIR := $(BUILD)/base/src
BASE_BUILD := $(BUILD)/base/build
ECO_DIR := $(BUILD)/eco
ECO_PATCH := $(ECO_DIR)/patch.tcl
export BASE_BUILD ECO_PATCH
.PHONY: base base-sources base-checks patch stage-functional-eco stage-functional-finish early-eco handoff-base-lef
base-sources:
	@sh flow/base_checkout.sh $(BASE_COMMIT) $(BASE_DIR)
# BASE_GOAL: how far 1.0's own Makefile builds; CI stops at its final database, which 1.1 reads
BASE_GOAL ?= gds
base: base-sources
	$(MAKE) --no-print-directory -C $(BASE_DIR) THREADS=$(THREADS) $(BASE_GOAL)
# The base's own checks of its floorplan, bump map and placement
base-checks: base
	$(MAKE) --no-print-directory -C $(BASE_DIR) THREADS=$(THREADS) -k check-bumps check-placed
# The functional patch: what the base layout's netlist needs to do what the present RTL's netlist does
PATCH_INPUTS = $(BASE_BUILD)/final/$(DESIGN_TOP).v $(SYNTH_DIR)/$(DESIGN_TOP).v flow/netlist_patch.py \
  $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
patch: synth base
	@mkdir -p $(ECO_DIR) $(LOGS)
	@if [ -f $(ECO_PATCH) ] && $(STAMP) check $(BUILD)/stamps/patch $(PATCH_INPUTS); then \
	  echo "patch: inputs unchanged, $(ECO_PATCH) stands"; \
	else \
	  echo "patch: running flow/netlist_patch.py, log $(LOGS)/patch.log"; \
	  rm -f $(BUILD)/stamps/patch; \
	  hash=$$($(STAMP) hash $(PATCH_INPUTS)) || exit 1; \
	  python3 flow/netlist_patch.py --layout $(BASE_BUILD)/final/$(DESIGN_TOP).v --new $(SYNTH_DIR)/$(DESIGN_TOP).v \
	    --lib $(SLOW_LIBS) $(MACRO_SLOW_LIBS) --tcl $(ECO_PATCH) --report $(ECO_DIR)/patch.rpt > $(LOGS)/patch.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/patch || { cat $(LOGS)/patch.log; echo "patch: failed"; exit 1; }; \
	fi
stage-functional-eco: patch
	$(call run_stage,functional_eco,flow/functional_eco.tcl,$(ECO_DIR)/9_functional.odb,\
	  $(BASE_BUILD)/final/$(DESIGN_TOP).odb $(ECO_PATCH) $(CONSTRAINTS) flow/functional_eco.tcl flow/spare_cells.tcl $(FLOW_COMMON))
stage-functional-finish: stage-functional-eco
	$(call run_stage,functional_finish,flow/functional_finish.tcl,$(BUILD)/final/$(DESIGN_TOP).odb,\
	  $(ECO_DIR)/9_functional.odb flow/functional_finish.tcl flow/finish.tcl $(FLOW_COMMON))

# Release 1.2 is a metal-only ECO on the final layout of release 1.1, which the targets above build
# (make final). Its RTL and test changes are patches in eco/, applied to a copy of the sources in
# $(METAL_ECO_SRC). The patched RTL is synthesized twice: as the sign-off's reference netlist, and
# with the spare cells' masters alone, from which flow/spare_patch.py takes the logic that the ECO
# builds from spare cells. flow/metal_eco.tcl rewires the spares of 1.1's final database; no cell is
# added, removed, moved or resized.
METAL_ECO := $(BUILD)/metal_eco
METAL_ECO_SRC := $(METAL_ECO)/src
METAL_ECO_PATCHES := eco/rtl.patch eco/tests.patch
METAL_ECO_SYNTH := $(METAL_ECO)/synth
SPARE_SYNTH := $(METAL_ECO)/synth_spare
METAL_ECO_PATCH := $(METAL_ECO)/patch.tcl
METAL_ECO_FINAL := $(METAL_ECO)/final
# The constraints of release 1.2: release 1.1's with the patch's changes, from the copy
METAL_ECO_CONSTRAINTS := $(addprefix $(METAL_ECO_SRC)/constraints/,func.sdc capture.sdc shift.sdc)
# Release 1.1's own functional constraints, for the ECO's view of 1.1's slack
export BASE_FUNC_SDC := $(FUNC_SDC)
METAL_ECO_SDC = FUNC_SDC=$(METAL_ECO_SRC)/constraints/func.sdc CAPTURE_SDC=$(METAL_ECO_SRC)/constraints/capture.sdc \
  SHIFT_SDC=$(METAL_ECO_SRC)/constraints/shift.sdc SDC_FILES=$(METAL_ECO_SRC)/constraints/func.sdc
SPARE_SLOW_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SLOW_LIBS))
export METAL_ECO METAL_ECO_PATCH METAL_ECO_FINAL
.PHONY: metal-eco-sources metal-eco-synth spare-synth metal-eco-patch stage-metal-eco-first stage-metal-eco metal-eco metal-eco-gds
.PHONY: early-metal-eco

metal-eco-sources:
	@sh flow/metal_eco_sources.sh $(METAL_ECO_SRC) $(METAL_ECO)/design.json $(METAL_ECO_PATCHES)

# Synthesis of the patched RTL: $(1) folder, $(2) stamp, $(3) extra environment, $(4) its input files
define metal_eco_synth
	@mkdir -p $(1) $(LOGS)
	@{ echo $(METAL_ECO_SRC)/rtl/d2d_pkg.sv; ls $(METAL_ECO_SRC)/rtl/*.sv | grep -v '/d2d_pkg.sv$$'; } > $(1)/rtl.f.new
	@cmp -s $(1)/rtl.f.new $(1)/rtl.f || mv $(1)/rtl.f.new $(1)/rtl.f
	@rm -f $(1)/rtl.f.new
	@inputs="$$(cat $(1)/rtl.f) $(METAL_ECO_CONSTRAINTS) $(PHY_VIEWS) tools/synth.tcl tools/tools.mk flow/config.mk flow/spare_library.py \
	  $(call as_text,$(TOP_PARAMETERS)) $(call as_text,$(DONT_USE)) $(4) $(call as_text,$(SYNTH_EFFORT))"; \
	if [ -f $(1)/$(DESIGN_TOP).v ] && $(STAMP) check $(BUILD)/stamps/$(2) $$inputs; then \
	  echo "$(2): inputs unchanged, $(1)/$(DESIGN_TOP).v stands"; \
	else \
	  echo "$(2): running, log $(LOGS)/$(2).log"; \
	  rm -f $(BUILD)/stamps/$(2); \
	  hash=$$($(STAMP) hash $$inputs) || exit 1; \
	  env SYNTH_DIR=$(1) RTL_LIST=$(1)/rtl.f $(METAL_ECO_SDC) $(3) $(SYNTH_RUN) > $(LOGS)/$(2).log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/$(2) || { echo "$(2): failed, see $(LOGS)/$(2).log"; exit 1; }; \
	fi
endef

metal-eco-synth: metal-eco-sources $(PHY_VIEWS)
	$(call metal_eco_synth,$(METAL_ECO_SYNTH),metal_eco_synth,,)

# The spare cells' masters alone, RVT as the spares are
spare-synth: metal-eco-sources $(PHY_VIEWS)
	@python3 flow/spare_library.py $(SPARE_SLOW_LIBS) > $(METAL_ECO)/spare_dont_use.txt
	$(call metal_eco_synth,$(SPARE_SYNTH),spare_synth,SLOW_LIBS="$(SPARE_SLOW_LIBS)" DONT_USE="$$(cat $(METAL_ECO)/spare_dont_use.txt)",$(METAL_ECO)/spare_dont_use.txt $(SPARE_SLOW_LIBS))

METAL_ECO_PATCH_INPUTS = $(BUILD)/final/$(DESIGN_TOP).v $(SPARE_SYNTH)/$(DESIGN_TOP).v flow/netlist_patch.py flow/spare_patch.py \
  $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
metal-eco-patch: final spare-synth
	@mkdir -p $(METAL_ECO) $(LOGS)
	@if [ -f $(METAL_ECO_PATCH) ] && $(STAMP) check $(BUILD)/stamps/metal_eco_patch $(METAL_ECO_PATCH_INPUTS); then \
	  echo "metal_eco_patch: inputs unchanged, $(METAL_ECO_PATCH) stands"; \
	else \
	  echo "metal_eco_patch: running flow/spare_patch.py, log $(LOGS)/metal_eco_patch.log"; \
	  rm -f $(BUILD)/stamps/metal_eco_patch; \
	  hash=$$($(STAMP) hash $(METAL_ECO_PATCH_INPUTS)) || exit 1; \
	  python3 flow/spare_patch.py --layout $(BUILD)/final/$(DESIGN_TOP).v --new $(SPARE_SYNTH)/$(DESIGN_TOP).v \
	    --lib $(SLOW_LIBS) $(MACRO_SLOW_LIBS) --tcl $(METAL_ECO_PATCH) --report $(METAL_ECO)/patch.rpt > $(LOGS)/metal_eco_patch.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/metal_eco_patch || { cat $(LOGS)/metal_eco_patch.log; echo "metal_eco_patch: failed"; exit 1; }; \
	fi

# The ECO runs twice: the first pass chooses the spares by wire length alone, the second weighs
# each net by the slack that its cells had after the first pass's route. The stages read release
# 1.2's constraints; private, so that release 1.1's stages, which they depend on, keep their own.
METAL_ECO_FIRST := $(METAL_ECO)/first
METAL_ECO_STAGE_INPUTS = $(BUILD)/final/$(DESIGN_TOP).odb $(METAL_ECO_PATCH) $(METAL_ECO_CONSTRAINTS) flow/metal_eco.tcl $(FLOW_COMMON)
stage-metal-eco-first stage-metal-eco: private FUNC_SDC = $(METAL_ECO_SRC)/constraints/func.sdc
stage-metal-eco-first stage-metal-eco: private CAPTURE_SDC = $(METAL_ECO_SRC)/constraints/capture.sdc
stage-metal-eco-first stage-metal-eco: private SHIFT_SDC = $(METAL_ECO_SRC)/constraints/shift.sdc
stage-metal-eco-first: private METAL_ECO_FINAL = $(METAL_ECO_FIRST)
stage-metal-eco-first: private METAL_ECO_SLACK =
stage-metal-eco: private METAL_ECO_SLACK = $(METAL_ECO_FIRST)/cell_slack.tsv
export METAL_ECO_SLACK

stage-metal-eco-first: metal-eco-patch
	$(call run_stage,metal_eco_first,flow/metal_eco.tcl,$(METAL_ECO_FIRST)/$(DESIGN_TOP).def,$(METAL_ECO_STAGE_INPUTS))

stage-metal-eco: stage-metal-eco-first
	$(call run_stage,metal_eco,flow/metal_eco.tcl,$(METAL_ECO_FINAL)/$(DESIGN_TOP).def,\
	  $(METAL_ECO_STAGE_INPUTS) $(METAL_ECO_FIRST)/cell_slack.tsv)

metal-eco: stage-metal-eco metal-eco-synth

METAL_ECO_GDS_INPUTS = $(METAL_ECO_FINAL)/$(DESIGN_TOP).def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) \
  $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(call as_text,$(GDS_ALLOW_EMPTY))
metal-eco-gds: metal-eco
	@if [ -f $(METAL_ECO_FINAL)/$(DESIGN_TOP).gds ] && $(STAMP) check $(BUILD)/stamps/metal_eco_gds $(METAL_ECO_GDS_INPUTS); then \
	  echo "metal_eco_gds: inputs unchanged, $(METAL_ECO_FINAL)/$(DESIGN_TOP).gds stands"; \
	else \
	  echo "metal_eco_gds: running flow/gds.py, log $(LOGS)/metal_eco_gds.log"; \
	  rm -f $(BUILD)/stamps/metal_eco_gds; \
	  hash=$$($(STAMP) hash $(METAL_ECO_GDS_INPUTS)) || exit 1; \
	  $(STREAM_RUN) flow/gds.py -rd def_file=$(METAL_ECO_FINAL)/$(DESIGN_TOP).def -rd out=$(METAL_ECO_FINAL)/$(DESIGN_TOP).gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(LOGS)/metal_eco_gds.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/metal_eco_gds || { echo "metal_eco_gds: failed, see $(LOGS)/metal_eco_gds.log"; exit 1; }; \
	fi

# The flow's checks, equivalence with the patched RTL and the scan flush, on the layout of release 1.2
.PHONY: check-metal-eco equiv-metal-eco scan-metal-eco metal-eco-wires test-metal-eco eco-cases-on-1-1
check-metal-eco: metal-eco
	$(METAL_ECO_SDC) CHECK_DB=$(METAL_ECO_FINAL)/$(DESIGN_TOP).odb $(LAYOUT_RUN) -log $(LOGS)/check_routed_metal_eco.log tests/flow/check_routed.tcl
	$(METAL_ECO_SDC) CHECK_DB=$(METAL_ECO_FINAL)/$(DESIGN_TOP).odb $(LAYOUT_RUN) -log $(LOGS)/check_capture_metal_eco.log tests/flow/check_capture.tcl
	$(METAL_ECO_SDC) CHECK_DB=$(METAL_ECO_FINAL)/$(DESIGN_TOP).odb $(LAYOUT_RUN) -log $(LOGS)/check_shift_metal_eco.log tests/flow/check_shift.tcl

equiv-metal-eco: metal-eco
	RTL_FILES="$$(tr '\n' ' ' < $(METAL_ECO_SYNTH)/rtl.f)" EQUIV_STAGES=$(METAL_ECO_SYNTH)/stages EQUIV_DIR=$(BUILD)/equiv_metal_eco \
	  EQUIV_NAMES=$(METAL_ECO_FINAL)/registers.tsv \
	  sh tools/equiv/run.sh $(METAL_ECO_FINAL)/$(DESIGN_TOP).v

scan-metal-eco: metal-eco
	SCAN_DIR=$(BUILD)/scan_metal_eco sh tests/scan/run.sh $(METAL_ECO_FINAL)/$(DESIGN_TOP).v

# Wire length by layer that the ECO removed and added, against release 1.1's final DEF
metal-eco-wires: metal-eco
	python3 flow/metal_eco_wires.py --before $(BUILD)/final/$(DESIGN_TOP).def --after $(METAL_ECO_FINAL)/$(DESIGN_TOP).def \
	  --out $(METAL_ECO)/wires.rpt

early-metal-eco: metal-eco
	signoff run signoff/$(DESIGN_TOP)_eco.toml --early $(METAL_ECO_FINAL)/$(DESIGN_TOP).def --out $(BUILD)/signoff-early-metal-eco

# Release 1.3 is a functional ECO on the final layout of release 1.2 (make metal-eco). Its RTL and
# test changes are the patches of eco/1_3/, applied on top of 1.2's patches to a copy of the sources
# in $(ECO13_SRC). The patched RTL is synthesized with the normal library, as the sign-off's reference
# and the patch's new netlist. flow/eco13_patch.py compares 1.2's final netlist with it,
# flow/eco13.tcl puts the patch into 1.2's final database with every cell of 1.2 held in place,
# flow/eco13_repair.tcl closes timing with the ECO's own cells, and flow/eco13_finish.tcl fills and
# writes the final database, DEF and netlist. The patch paths can be given on make's command line.
ECO13 := $(BUILD)/eco_1_3
ECO13_SRC := $(ECO13)/src
ECO13_RTL_PATCH ?= eco/1_3/rtl.patch
ECO13_TESTS_PATCH ?= eco/1_3/tests.patch
ECO13_NEW_CASES ?= eco/1_3/new_cases.txt
ECO13_PATCHES = $(METAL_ECO_PATCHES) $(ECO13_RTL_PATCH) $(ECO13_TESTS_PATCH)
ECO13_SYNTH := $(ECO13)/synth
ECO13_PATCH := $(ECO13)/patch.tcl
ECO13_FINAL := $(ECO13)/final
# The constraints of release 1.3: 1.2's with the patch's changes, from the copy
ECO13_CONSTRAINTS := $(addprefix $(ECO13_SRC)/constraints/,func.sdc capture.sdc shift.sdc)
ECO13_SDC = FUNC_SDC=$(ECO13_SRC)/constraints/func.sdc CAPTURE_SDC=$(ECO13_SRC)/constraints/capture.sdc \
  SHIFT_SDC=$(ECO13_SRC)/constraints/shift.sdc SDC_FILES=$(ECO13_SRC)/constraints/func.sdc
export ECO13 ECO13_PATCH ECO13_FINAL
.PHONY: eco13-sources eco13-synth eco13-patch stage-eco13 stage-eco13-repair stage-eco13-finish eco13 eco13-gds
.PHONY: check-eco13 equiv-eco13 scan-eco13 test-eco13 eco-cases-on-1-2 early-eco13 eco13-report

eco13-sources:
	@sh flow/metal_eco_sources.sh $(ECO13_SRC) $(ECO13)/design.json $(ECO13_PATCHES)

ECO13_SYNTH_INPUTS = $$(cat $(ECO13_SYNTH)/rtl.f) $(ECO13_CONSTRAINTS) $(PHY_VIEWS) tools/synth.tcl tools/tools.mk flow/config.mk \
  $(call as_text,$(TOP_PARAMETERS)) $(call as_text,$(DONT_USE)) $(call as_text,$(VT_FLAVOURS)) $(call as_text,$(SYNTH_EFFORT))
eco13-synth: eco13-sources $(PHY_VIEWS)
	@mkdir -p $(ECO13_SYNTH) $(LOGS)
	@{ echo $(ECO13_SRC)/rtl/d2d_pkg.sv; ls $(ECO13_SRC)/rtl/*.sv | grep -v '/d2d_pkg.sv$$'; } > $(ECO13_SYNTH)/rtl.f.new
	@cmp -s $(ECO13_SYNTH)/rtl.f.new $(ECO13_SYNTH)/rtl.f || mv $(ECO13_SYNTH)/rtl.f.new $(ECO13_SYNTH)/rtl.f
	@rm -f $(ECO13_SYNTH)/rtl.f.new
	@inputs="$(ECO13_SYNTH_INPUTS)"; \
	if [ -f $(ECO13_SYNTH)/$(DESIGN_TOP).v ] && $(STAMP) check $(BUILD)/stamps/eco13_synth $$inputs; then \
	  echo "eco13_synth: inputs unchanged, $(ECO13_SYNTH)/$(DESIGN_TOP).v stands"; \
	else \
	  echo "eco13_synth: running, log $(LOGS)/eco13_synth.log"; \
	  rm -f $(BUILD)/stamps/eco13_synth; \
	  hash=$$($(STAMP) hash $$inputs) || exit 1; \
	  env SYNTH_DIR=$(ECO13_SYNTH) RTL_LIST=$(ECO13_SYNTH)/rtl.f $(ECO13_SDC) $(SYNTH_RUN) > $(LOGS)/eco13_synth.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/eco13_synth || { echo "eco13_synth: failed, see $(LOGS)/eco13_synth.log"; exit 1; }; \
	fi

# The patch against 1.2's final netlist, whose spare flops take their registers' names from
# registers.tsv
ECO13_PATCH_INPUTS = $(METAL_ECO_FINAL)/$(DESIGN_TOP).v $(METAL_ECO_FINAL)/registers.tsv $(ECO13_SYNTH)/$(DESIGN_TOP).v \
  flow/netlist_patch.py flow/eco13_patch.py $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
eco13-patch: metal-eco eco13-synth
	@mkdir -p $(ECO13) $(LOGS)
	@if [ -f $(ECO13_PATCH) ] && $(STAMP) check $(BUILD)/stamps/eco13_patch $(ECO13_PATCH_INPUTS); then \
	  echo "eco13_patch: inputs unchanged, $(ECO13_PATCH) stands"; \
	else \
	  echo "eco13_patch: running flow/eco13_patch.py, log $(LOGS)/eco13_patch.log"; \
	  rm -f $(BUILD)/stamps/eco13_patch; \
	  hash=$$($(STAMP) hash $(ECO13_PATCH_INPUTS)) || exit 1; \
	  python3 flow/eco13_patch.py --layout $(METAL_ECO_FINAL)/$(DESIGN_TOP).v --names $(METAL_ECO_FINAL)/registers.tsv \
	    --new $(ECO13_SYNTH)/$(DESIGN_TOP).v --lib $(SLOW_LIBS) $(MACRO_SLOW_LIBS) --tcl $(ECO13_PATCH) \
	    --report $(ECO13)/patch.rpt > $(LOGS)/eco13_patch.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/eco13_patch || { cat $(LOGS)/eco13_patch.log; echo "eco13_patch: failed"; exit 1; }; \
	fi

# The ECO in three stages, each with its database: the patch put in and routed, the repair, and the
# fill with the final database. The stages read release 1.3's constraints; private, so that the
# stages of 1.1 and 1.2, which they depend on, keep their own.
ECO13_STAGE_INPUTS = $(METAL_ECO_FINAL)/$(DESIGN_TOP).odb $(ECO13_PATCH) $(ECO13_CONSTRAINTS) flow/eco13.tcl \
  flow/spare_cells.tcl $(FLOW_COMMON)
stage-eco13 stage-eco13-repair stage-eco13-finish: private FUNC_SDC = $(ECO13_SRC)/constraints/func.sdc
stage-eco13 stage-eco13-repair stage-eco13-finish: private CAPTURE_SDC = $(ECO13_SRC)/constraints/capture.sdc
stage-eco13 stage-eco13-repair stage-eco13-finish: private SHIFT_SDC = $(ECO13_SRC)/constraints/shift.sdc

stage-eco13: eco13-patch
	$(call run_stage,eco13,flow/eco13.tcl,$(ECO13)/11_eco.odb,$(ECO13_STAGE_INPUTS))

stage-eco13-repair: stage-eco13
	$(call run_stage,eco13_repair,flow/eco13_repair.tcl,$(ECO13)/12_repaired.odb,\
	  $(ECO13)/11_eco.odb $(ECO13)/base_cells.txt $(ECO13_CONSTRAINTS) flow/eco13_repair.tcl $(FLOW_COMMON))

stage-eco13-finish: stage-eco13-repair
	$(call run_stage,eco13_finish,flow/eco13_finish.tcl,$(ECO13_FINAL)/$(DESIGN_TOP).def,\
	  $(ECO13)/12_repaired.odb $(METAL_ECO_FINAL)/registers.tsv $(ECO13_CONSTRAINTS) flow/eco13_finish.tcl $(FLOW_COMMON))

# The ECO's figures against 1.2's final DEF
ECO13_REPORT_INPUTS = $(METAL_ECO_FINAL)/$(DESIGN_TOP).def $(ECO13_FINAL)/$(DESIGN_TOP).def $(ECO13)/patch.rpt \
  $(ECO13)/eco13.rpt $(ECO13)/repair.rpt $(ECO13_FINAL)/slack.rpt flow/eco13_report.py flow/metal_eco_wires.py
eco13-report: stage-eco13-finish
	@if [ -f $(ECO13)/figures.rpt ] && $(STAMP) check $(BUILD)/stamps/eco13_report $(ECO13_REPORT_INPUTS); then \
	  echo "eco13_report: inputs unchanged, $(ECO13)/figures.rpt stands"; \
	else \
	  rm -f $(BUILD)/stamps/eco13_report; \
	  hash=$$($(STAMP) hash $(ECO13_REPORT_INPUTS)) || exit 1; \
	  python3 flow/eco13_report.py --before $(METAL_ECO_FINAL)/$(DESIGN_TOP).def --after $(ECO13_FINAL)/$(DESIGN_TOP).def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --patch $(ECO13)/patch.rpt --stage $(ECO13)/eco13.rpt --repair $(ECO13)/repair.rpt \
	    --slack $(ECO13_FINAL)/slack.rpt --out $(ECO13)/figures.rpt && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/eco13_report || exit 1; \
	fi

eco13: stage-eco13-finish eco13-synth eco13-report

ECO13_GDS_INPUTS = $(ECO13_FINAL)/$(DESIGN_TOP).def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) \
  $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(call as_text,$(GDS_ALLOW_EMPTY))
eco13-gds: eco13
	@if [ -f $(ECO13_FINAL)/$(DESIGN_TOP).gds ] && $(STAMP) check $(BUILD)/stamps/eco13_gds $(ECO13_GDS_INPUTS); then \
	  echo "eco13_gds: inputs unchanged, $(ECO13_FINAL)/$(DESIGN_TOP).gds stands"; \
	else \
	  echo "eco13_gds: running flow/gds.py, log $(LOGS)/eco13_gds.log"; \
	  rm -f $(BUILD)/stamps/eco13_gds; \
	  hash=$$($(STAMP) hash $(ECO13_GDS_INPUTS)) || exit 1; \
	  $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO13_FINAL)/$(DESIGN_TOP).def -rd out=$(ECO13_FINAL)/$(DESIGN_TOP).gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(LOGS)/eco13_gds.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/eco13_gds || { echo "eco13_gds: failed, see $(LOGS)/eco13_gds.log"; exit 1; }; \
	fi

# The flow's checks, equivalence with the patched RTL and the scan flush, on the layout of release 1.3
check-eco13: eco13
	@mkdir -p $(BUILD)/checks_eco13
	$(ECO13_SDC) CHECK_DB=$(ECO13_FINAL)/$(DESIGN_TOP).odb CHECK_REPORTS=$(BUILD)/checks_eco13 \
	  $(LAYOUT_RUN) -log $(LOGS)/check_routed_eco13.log tests/flow/check_routed.tcl
	$(ECO13_SDC) CHECK_DB=$(ECO13_FINAL)/$(DESIGN_TOP).odb CHECK_REPORTS=$(BUILD)/checks_eco13 \
	  $(LAYOUT_RUN) -log $(LOGS)/check_capture_eco13.log tests/flow/check_capture.tcl
	$(ECO13_SDC) CHECK_DB=$(ECO13_FINAL)/$(DESIGN_TOP).odb CHECK_REPORTS=$(BUILD)/checks_eco13 \
	  $(LAYOUT_RUN) -log $(LOGS)/check_shift_eco13.log tests/flow/check_shift.tcl

# The spare flops that still hold a register take its name in the equivalence copy, as for 1.2, and
# a register of 1.2 that 1.3's RTL gives a reset takes the name with the type suffix that 1.3's
# synthesis writes (tools/equiv/layout_names.py)
equiv-eco13: eco13
	RTL_FILES="$$(tr '\n' ' ' < $(ECO13_SYNTH)/rtl.f)" EQUIV_STAGES=$(ECO13_SYNTH)/stages EQUIV_DIR=$(BUILD)/equiv_eco13 \
	  EQUIV_NAMES=$(ECO13_FINAL)/registers.tsv EQUIV_SYNTH=$(ECO13_SYNTH)/$(DESIGN_TOP).v \
	  sh tools/equiv/run.sh $(ECO13_FINAL)/$(DESIGN_TOP).v

# The chains as the ECO left them: tests/scan/chains.py traces them in the final netlist
scan-eco13: eco13
	SCAN_DIR=$(BUILD)/scan_eco13 sh tests/scan/run.sh $(ECO13_FINAL)/$(DESIGN_TOP).v

early-eco13: eco13
	signoff run signoff/$(DESIGN_TOP)_1_3.toml --early $(ECO13_FINAL)/$(DESIGN_TOP).def --out $(BUILD)/signoff-early-eco13

# The tests of release 1.3's sources, run in their copy: every run.sh under tests/ but the flow's
# checks and the scan flush, which need a layout
test-eco13: eco13-sources
	@status=0; for script in $$(ls $(ECO13_SRC)/tests/*/run.sh $(ECO13_SRC)/tests/*/*/run.sh \
	  | grep -v -e '/tests/flow/' -e '/tests/scan/' | sort); do \
	  echo "== $$script"; sh $$script || status=1; \
	done; exit $$status

# The new cases of release 1.3 against release 1.2's RTL: each must fail there
eco-cases-on-1-2:
	ECO13_TESTS_PATCH=$(ECO13_TESTS_PATCH) NEW_CASES=$(ECO13_NEW_CASES) sh tools/eco_cases_on_1_2.sh $(ECO13)/tests_on_1_2

# GDS: the final DEF streamed with the kit's layer map, standard cells and SRAMs as instances. Like a
# stage it runs again only when its inputs change, so the GDS of one layout keeps its bytes (the
# stream carries the time it was written).
GDS_INPUTS = $(BUILD)/final/$(DESIGN_TOP).def flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) \
  $(MACRO_LEFS) $(CELL_GDS) $(call as_text,$(GDS_ALLOW_EMPTY))

gds: final
	@if [ -f $(BUILD)/final/$(DESIGN_TOP).gds ] && $(STAMP) check $(BUILD)/stamps/gds $(GDS_INPUTS); then \
	  echo "gds: inputs unchanged, $(BUILD)/final/$(DESIGN_TOP).gds stands"; \
	else \
	  echo "gds: running flow/gds.py, log $(LOGS)/gds.log"; \
	  rm -f $(BUILD)/stamps/gds; \
	  hash=$$($(STAMP) hash $(GDS_INPUTS)) || exit 1; \
	  $(STREAM_RUN) flow/gds.py -rd def_file=$(BUILD)/final/$(DESIGN_TOP).def -rd out=$(BUILD)/final/$(DESIGN_TOP).gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(LOGS)/gds.log 2>&1 && \
	    mkdir -p $(BUILD)/stamps && echo $$hash > $(BUILD)/stamps/gds || { echo "gds: failed, see $(LOGS)/gds.log"; exit 1; }; \
	fi

# Pictures of the placed and the routed design
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PICTURE_RUN = $(STREAM_RUN) flow/picture.py -rd settings=flow/settings.tcl -rd lefs="$(PICTURE_LEFS)"

picture:
	@mkdir -p $(BUILD)/pictures $(LOGS)
	$(PICTURE_RUN) -rd layout_def=$(BUILD)/place/$(DESIGN_TOP)_placed.def \
	  -rd picture=$(BUILD)/pictures/placed.png -rd width=1600 > $(LOGS)/picture.log 2>&1
	$(PICTURE_RUN) -rd layout_def=$(BUILD)/final/$(DESIGN_TOP).def \
	  -rd picture=$(BUILD)/pictures/routed.png -rd width=1600 >> $(LOGS)/picture.log 2>&1

# The README's picture of the routed layout of the release (1.3, the functional ECO on 1.2), committed
# with the run that made it
readme-picture:
	@mkdir -p doc/images $(LOGS)
	$(PICTURE_RUN) -rd layout_def=$(ECO13_FINAL)/$(DESIGN_TOP).def \
	  -rd picture=doc/images/$(DESIGN_TOP)_routed.png -rd width=900 > $(LOGS)/readme_picture.log 2>&1

# Hand-off to chip integration, built from the final layout of release 1.3 (the functional ECO on 1.2,
# $(HANDOFF_FINAL)) with its constraints into $(HANDOFF): GDS, netlists, SPEF,
# abstract LEF, Liberty at SS, TT and FF, the constraints of every mode, the PHY views and the north
# pin order, timing reports of every mode and corner, IR reports and drop map, the views check and
# a manifest. The parts run side by side, one core each; each part lists what it wrote in
# $(HANDOFF_DATA)/built/, which the manifest reads. Each timing model (flow/views.tcl) and each timing
# report (flow/handoff_timing.tcl) is written in a session of its own with one corner loaded, so that
# no view takes another corner's clock-to-output.
HANDOFF := $(BUILD)/handoff
HANDOFF_DATA := $(BUILD)/handoff_data
HANDOFF_FINAL := $(ECO13_FINAL)
HANDOFF_SDC := $(ECO13_CONSTRAINTS)
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
# The committed bump map, which the sign-off reads: the ECO keeps the base's floorplan, whose
# bump map base-checks holds equal to it
HANDOFF_BUMPS ?= signoff/$(DESIGN_TOP).bumps.toml
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner))
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(mode)-$(corner)))
HANDOFF_BUILT = $(HANDOFF_DATA)/built/$(1).txt
export HANDOFF HANDOFF_DATA HANDOFF_BUMPS HANDOFF_FINAL

.PHONY: handoff-parts handoff-copy handoff-layout handoff-ir handoff-map handoff-check handoff-1-1-lef handoff-1-2-lef
.PHONY: $(HANDOFF_LIBS) $(HANDOFF_TIMING)

handoff: eco13-gds
	@rm -rf $(HANDOFF) $(HANDOFF_DATA)
	@mkdir -p $(HANDOFF) $(HANDOFF_DATA)/built $(LOGS)
	python3 flow/handoff_manifest.py source --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def \
	  --db $(HANDOFF_FINAL)/$(DESIGN_TOP).odb --out $(HANDOFF_DATA)/source.txt
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) THREADS=$(HANDOFF_THREADS) handoff-parts
	python3 flow/handoff_manifest.py manifest --folder $(HANDOFF) --lists $(HANDOFF_DATA)/built \
	  --source $(HANDOFF_DATA)/source.txt --out $(HANDOFF)/MANIFEST.txt

# The parts that read constraints take release 1.3's; private, so that the base's build, which the
# LEF check runs, keeps its own
handoff-copy handoff-ir $(HANDOFF_LIBS) $(HANDOFF_TIMING): private FUNC_SDC = $(ECO13_SRC)/constraints/func.sdc
handoff-copy handoff-ir $(HANDOFF_LIBS) $(HANDOFF_TIMING): private CAPTURE_SDC = $(ECO13_SRC)/constraints/capture.sdc
handoff-copy handoff-ir $(HANDOFF_LIBS) $(HANDOFF_TIMING): private SHIFT_SDC = $(ECO13_SRC)/constraints/shift.sdc

handoff-parts: handoff-copy handoff-layout $(HANDOFF_LIBS) $(HANDOFF_TIMING) handoff-ir handoff-map handoff-check

# Files made by other targets, copied as they stand
handoff-copy:
	@mkdir -p $(HANDOFF)/constraints $(HANDOFF)/phy
	cp $(HANDOFF_FINAL)/$(DESIGN_TOP).gds $(HANDOFF)/
	cp $(HANDOFF_FINAL)/$(DESIGN_TOP).v $(HANDOFF)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(HANDOFF)/constraints/
	cp $(PHY_VIEWS) $(VIEWS_DIR)/d2d_rxphy_stub.v $(HANDOFF)/phy/
	cp views/north_pins.txt $(HANDOFF)/
	@echo $(HANDOFF)/$(DESIGN_TOP).gds > $(call HANDOFF_BUILT,gds)
	@echo $(HANDOFF)/$(DESIGN_TOP).v > $(call HANDOFF_BUILT,final)
	@printf '%s\n' $(addprefix $(HANDOFF)/phy/,$(notdir $(PHY_VIEWS)) d2d_rxphy_stub.v) > $(call HANDOFF_BUILT,views)
	@printf '%s\n' $(addprefix $(HANDOFF)/constraints/,$(notdir $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC))) \
	  $(HANDOFF)/north_pins.txt > $(call HANDOFF_BUILT,handoff-copy)

# Netlist with power pins, SPEF and abstract LEF
handoff-layout:
	$(LAYOUT_RUN) -log $(LOGS)/handoff_layout.log flow/handoff_layout.tcl > /dev/null \
	  || { echo "handoff-layout: failed, see $(LOGS)/handoff_layout.log"; exit 1; }
	@printf '%s\n' $(addprefix $(HANDOFF)/$(DESIGN_TOP),_pg.v .spef .lef) > $(call HANDOFF_BUILT,$@)

# Timing model of one corner, in a session of its own
$(HANDOFF_LIBS): handoff-lib-%: handoff-layout
	VIEW_CORNER=$* $(LAYOUT_RUN) -log $(LOGS)/handoff_lib_$*.log flow/views.tcl > /dev/null \
	  || { echo "$@: failed, see $(LOGS)/handoff_lib_$*.log"; exit 1; }
	@echo $(HANDOFF)/$(DESIGN_TOP)_$*.lib > $(call HANDOFF_BUILT,$@)

# Timing reports of one mode at one corner
$(HANDOFF_TIMING): handoff-timing-%: handoff-layout
	HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(LAYOUT_RUN) -log $(LOGS)/handoff_timing_$*.log flow/handoff_timing.tcl > /dev/null \
	  || { echo "$@: failed, see $(LOGS)/handoff_timing_$*.log"; exit 1; }
	python3 flow/handoff_ports.py --slacks $(HANDOFF_DATA)/timing/$(subst -,_,$*)/ports.tsv \
	  --sdc $(HANDOFF_DATA)/timing/$(subst -,_,$*)/effective.sdc --config signoff/$(DESIGN_TOP)_1_3.toml \
	  --mode $(word 1,$(subst -, ,$*)) --corner $(word 2,$(subst -, ,$*)) --source $(HANDOFF_DATA)/source.txt \
	  --out $(HANDOFF)/reports/timing/$(subst -,_,$*)/ports.rpt
	@printf '%s\n' $(addprefix $(HANDOFF)/reports/timing/$(subst -,_,$*)/,summary.rpt paths.rpt ports.rpt) \
	  > $(call HANDOFF_BUILT,$@)

# Static IR drop at SS: worst of each rail, PHY supply pins, each SRAM
handoff-ir:
	@mkdir -p $(HANDOFF)/reports/ir
	$(LAYOUT_RUN) -log $(LOGS)/handoff_ir.log flow/handoff_ir.tcl > /dev/null \
	  || { echo "$@: failed, see $(LOGS)/handoff_ir.log"; exit 1; }
	python3 flow/handoff_ir.py --data $(HANDOFF_DATA)/ir --bumps $(HANDOFF_BUMPS) \
	  --limits signoff/$(DESIGN_TOP).limits.toml --source $(HANDOFF_DATA)/source.txt \
	  --out $(HANDOFF)/reports/ir/ir.rpt --drawing $(HANDOFF_DATA)/ir/map.tsv
	@echo $(HANDOFF)/reports/ir/ir.rpt > $(call HANDOFF_BUILT,$@)

handoff-map: handoff-ir
	$(STREAM_RUN) flow/ir_map.py -rd drawing=$(HANDOFF_DATA)/ir/map.tsv -rd picture=$(HANDOFF)/reports/ir/ir_map.png \
	  -rd width=1600 -rd height=1200 > $(LOGS)/handoff_map.log 2>&1 \
	  || { echo "$@: failed, see $(LOGS)/handoff_map.log"; exit 1; }
	@echo $(HANDOFF)/reports/ir/ir_map.png > $(call HANDOFF_BUILT,$@)

# The block's LEF and Liberty against the final DEF, and the bad inputs that must fail
# Release 1.0's abstract, written by the flow of its own commit from its final database
handoff-base-lef: base
	@rm -rf $(BASE_BUILD)/handoff $(BASE_BUILD)/handoff_data
	@mkdir -p $(BASE_BUILD)/handoff $(BASE_BUILD)/handoff_data/built $(LOGS)
	$(MAKE) --no-print-directory -C $(BASE_DIR) THREADS=$(HANDOFF_THREADS) handoff-layout > $(LOGS)/handoff_base_lef.log 2>&1 \
	  || { cat $(LOGS)/handoff_base_lef.log; echo "$@: failed"; exit 1; }

# Release 1.1's abstract, written by the present flow from 1.1's final database
HANDOFF_1_1 := $(BUILD)/handoff_1_1
handoff-1-1-lef: final
	@rm -rf $(HANDOFF_1_1)
	@mkdir -p $(HANDOFF_1_1)/data $(LOGS)
	HANDOFF=$(HANDOFF_1_1) HANDOFF_DATA=$(HANDOFF_1_1)/data HANDOFF_FINAL=$(BUILD)/final \
	  $(LAYOUT_RUN) -log $(LOGS)/handoff_1_1_lef.log flow/handoff_layout.tcl > /dev/null \
	  || { echo "$@: failed, see $(LOGS)/handoff_1_1_lef.log"; exit 1; }

# Release 1.2's abstract, written by the present flow from 1.2's final database
HANDOFF_1_2 := $(BUILD)/handoff_1_2
handoff-1-2-lef: metal-eco
	@rm -rf $(HANDOFF_1_2)
	@mkdir -p $(HANDOFF_1_2)/data $(LOGS)
	HANDOFF=$(HANDOFF_1_2) HANDOFF_DATA=$(HANDOFF_1_2)/data HANDOFF_FINAL=$(METAL_ECO_FINAL) \
	  $(LAYOUT_RUN) -log $(LOGS)/handoff_1_2_lef.log flow/handoff_layout.tcl > /dev/null \
	  || { echo "$@: failed, see $(LOGS)/handoff_1_2_lef.log"; exit 1; }

handoff-check: handoff-layout handoff-base-lef handoff-1-1-lef handoff-1-2-lef $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF)/reports
	{ sed 's/^/# /' $(HANDOFF_DATA)/source.txt; python3 tests/views/check_block_views.py --views $(HANDOFF) \
	  --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def --design $(DESIGN_TOP) --cases tests/cases/block_views; } \
	  > $(HANDOFF)/reports/views_check.txt; status=$$?; cat $(HANDOFF)/reports/views_check.txt; exit $$status
	{ echo "# the same views against release 1.0's final DEF ($(BASE_BUILD)/final/$(DESIGN_TOP).def): outline and pins unchanged"; \
	  python3 tests/views/check_block_views.py --views $(HANDOFF) --def $(BASE_BUILD)/final/$(DESIGN_TOP).def \
	  --design $(DESIGN_TOP) --cases tests/cases/block_views; } \
	  > $(HANDOFF)/reports/views_check_1_0.txt; status=$$?; cat $(HANDOFF)/reports/views_check_1_0.txt; exit $$status
	{ echo "# abstract LEF against release 1.0's, which the flow of $(BASE_COMMIT) writes from its final database"; \
	  if cmp -s $(BASE_BUILD)/handoff/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef; then \
	    echo "PASS lef_1_0: identical, sha256 $$(sha256sum < $(HANDOFF)/$(DESIGN_TOP).lef | cut -d' ' -f1)"; \
	  else echo "FAIL lef_1_0: the abstracts differ"; diff $(BASE_BUILD)/handoff/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef | head -20; fi; } \
	  > $(HANDOFF)/reports/lef_1_0.txt; cat $(HANDOFF)/reports/lef_1_0.txt; grep -q '^PASS lef_1_0' $(HANDOFF)/reports/lef_1_0.txt
	{ echo "# abstract LEF against release 1.1's, written by this flow from 1.1's final database ($(BUILD)/final)"; \
	  if cmp -s $(HANDOFF_1_1)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef; then \
	    echo "PASS lef_1_1: identical, sha256 $$(sha256sum < $(HANDOFF)/$(DESIGN_TOP).lef | cut -d' ' -f1)"; \
	  else echo "FAIL lef_1_1: the abstracts differ"; diff $(HANDOFF_1_1)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef | head -20; fi; } \
	  > $(HANDOFF)/reports/lef_1_1.txt; cat $(HANDOFF)/reports/lef_1_1.txt; grep -q '^PASS lef_1_1' $(HANDOFF)/reports/lef_1_1.txt
	{ echo "# abstract LEF against release 1.2's, written by this flow from 1.2's final database ($(METAL_ECO_FINAL))"; \
	  if cmp -s $(HANDOFF_1_2)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef; then \
	    echo "PASS lef_1_2: identical, sha256 $$(sha256sum < $(HANDOFF)/$(DESIGN_TOP).lef | cut -d' ' -f1)"; \
	  else echo "FAIL lef_1_2: the abstracts differ"; diff $(HANDOFF_1_2)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef | head -20; fi; } \
	  > $(HANDOFF)/reports/lef_1_2.txt; cat $(HANDOFF)/reports/lef_1_2.txt; grep -q '^PASS lef_1_2' $(HANDOFF)/reports/lef_1_2.txt
	@printf '%s\n' $(HANDOFF)/reports/views_check.txt $(HANDOFF)/reports/views_check_1_0.txt \
	  $(HANDOFF)/reports/lef_1_0.txt $(HANDOFF)/reports/lef_1_1.txt $(HANDOFF)/reports/lef_1_2.txt > $(call HANDOFF_BUILT,$@)

# The flow's own checks: floorplan and scan targets on the placed design, clocks after the trees,
# and the final layout
check-placed: place
	$(LAYOUT_RUN) -log $(LOGS)/check_placed.log tests/flow/check_placed.tcl

check-clocks: cts
	$(LAYOUT_RUN) -log $(LOGS)/check_clocks.log tests/flow/check_clocks.tcl

# The final layout: routing, constraints and slack at the slow and fast corners, signoff/pending aside
check-routed: final
	$(LAYOUT_RUN) -log $(LOGS)/check_routed.log tests/flow/check_routed.tcl

# Scan capture mode on the final layout
check-capture: final
	$(LAYOUT_RUN) -log $(LOGS)/check_capture.log tests/flow/check_capture.tcl

# Scan shift mode on the final layout
check-shift: final
	$(LAYOUT_RUN) -log $(LOGS)/check_shift.log tests/flow/check_shift.tcl

# Static IR drop of the final layout at the bumps that the floorplan maps
ir-estimate: final
	$(LAYOUT_RUN) -log $(LOGS)/ir_estimate.log tests/flow/ir_estimate.tcl

# A trial of the power grid on the finished layout (GRID_SETTINGS, GRID_DB), for ir-layers
LOGNAME_TRIAL ?= trial
grid-trial: final
	$(LAYOUT_RUN) -log $(LOGS)/grid_trial_$(LOGNAME_TRIAL).log tests/flow/grid_trial.tcl

# The drop layer by layer at the worst pins (IR_POWER_TSV: a sign-off power table to take the powers from)
ir-layers: final
	$(LAYOUT_RUN) -log $(LOGS)/ir_layers.log tests/flow/ir_layers.tcl

# Spare cells: a trial on a copy of a routed, filled database (SPARE_START, by default the final one),
# the spare check of the trial against the start's DEF, and the same check on a copy with planted
# faults, each of which must show as a failing check
.PHONY: spare-trial check-spares check-spares-faults
SPARE_START ?= $(BUILD)/final/$(DESIGN_TOP).odb
SPARE_START_DEF ?= $(basename $(SPARE_START)).def
SPARE_TRIAL := $(BUILD)/spare_trial
SPARE_FAULTS := $(BUILD)/spare_faults
SPARE_PLANTED := spare_placement check_placement dont_touch supplies inputs_tied outputs_open start_cells_in_place

spare-trial:
	@mkdir -p $(SPARE_TRIAL) $(LOGS)
	SPARE_START=$(SPARE_START) SPARE_OUT=$(SPARE_TRIAL) $(LAYOUT_RUN) -log $(LOGS)/spare_trial.log tests/flow/spare_trial.tcl

check-spares:
	CHECK_DB=$(SPARE_TRIAL)/$(DESIGN_TOP).odb CHECK_START=$(SPARE_START_DEF) $(LAYOUT_RUN) -log $(LOGS)/check_spares.log \
	  tests/flow/check_spares.tcl

check-spares-faults:
	@mkdir -p $(SPARE_FAULTS) $(LOGS)
	@rm -f $(LOGS)/check_spares_faults.log
	FAULT_DB=$(SPARE_TRIAL)/$(DESIGN_TOP).odb FAULT_OUT=$(SPARE_FAULTS)/$(DESIGN_TOP).odb $(LAYOUT_RUN) \
	  -log $(LOGS)/spare_faults.log tests/cases/spare_faults/plant.tcl > /dev/null
	-CHECK_DB=$(SPARE_FAULTS)/$(DESIGN_TOP).odb CHECK_START=$(SPARE_START_DEF) $(LAYOUT_RUN) \
	  -log $(LOGS)/check_spares_faults.log tests/flow/check_spares.tcl > /dev/null
	@status=0; grep -q '^PASS start_cells_read' $(LOGS)/check_spares_faults.log || { echo "FAIL the check did not read the start"; status=1; }; \
	for check in $(SPARE_PLANTED); do \
	  if grep -q "^FAIL $$check" $(LOGS)/check_spares_faults.log; then echo "PASS $$check fails on its planted fault"; \
	  else echo "FAIL $$check passed a planted fault"; status=1; fi; \
	done; exit $$status

# Unit tests, model tests and the bench: every run.sh under tests/ but the flow's own checks, which
# need a layout and run from check-placed and check-clocks. The scan flush needs the routed netlist,
# the others the sources alone.
TEST_SCRIPTS = $(sort $(filter-out tests/flow/%,$(wildcard tests/*/run.sh tests/*/*/run.sh)))
NETLIST_TESTS = tests/scan/run.sh
RTL_TESTS = $(filter-out $(NETLIST_TESTS),$(TEST_SCRIPTS))

define run_tests
	@status=0; for script in $(1); do \
	  echo "== $$script"; sh $$script || status=1; \
	done; exit $$status
endef

test:
	$(call run_tests,$(TEST_SCRIPTS))

test-rtl:
	$(call run_tests,$(RTL_TESTS))

test-netlist:
	$(call run_tests,$(NETLIST_TESTS))

# Equivalence of the final netlist with the RTL; it needs make final first
equiv:
	sh tools/equiv/run.sh $(BUILD)/final/$(DESIGN_TOP).v

# The whole sign-off of release 1.3, the functional ECO on 1.2; SIGNOFF_FLAGS passes --record,
# --release or -j. signoff-1-2 and signoff-1-1 sign off release 1.2's and 1.1's layouts with their own
# configurations.
SIGNOFF_FLAGS ?=
signoff: eco13-gds
	signoff run signoff/$(DESIGN_TOP)_1_3.toml $(SIGNOFF_FLAGS)

signoff-1-2: metal-eco-gds
	signoff run signoff/$(DESIGN_TOP)_eco.toml $(SIGNOFF_FLAGS)

signoff-1-1: gds
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS)

EARLY_RUN = signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/place/$(DESIGN_TOP)_placed.def --out $(BUILD)/signoff-early

early: place
	$(EARLY_RUN)

# The early check on the ECO's final DEF, the release's own placement (the sign-off's layout tool
# reads no database of this flow's layout tool: its schema is newer)
early-eco: final
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/final/$(DESIGN_TOP).def --out $(BUILD)/signoff-early-eco

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/stamps

# Continuous integration: the chain of releases 1.0 to 1.3, each built only as far as 1.3 needs it:
# release 1.0's layout rebuilt from history to its final database (no GDS), release 1.1's functional
# ECO on it, release 1.2's metal-only ECO on that, and release 1.3's functional ECO on 1.2; then the
# flow's checks of 1.3's layout and the early check on its DEF, equivalence of 1.3's netlist with its
# RTL and the scan flush of it, the tests of 1.3's sources, 1.3's new cases against 1.2's RTL, and
# the sign-off command's function checks of 1.3's configuration. No GDS, wire report or check of
# releases 1.0 to 1.2 is made. It runs as branches in three lanes side by side, each branch with its
# own log in $(LOGS)/ci_NAME.log:
#   layout lane, THREADS (8, tools/tools.mk):
#     base      release 1.0's sources from history and its flow to the final database (make base
#               BASE_GOAL=final)
#     final     release 1.1: synthesis, the functional patch, the ECO and the final database
#     metal     release 1.2: the patched RTL synthesized twice, the patch and the metal-only ECO
#     eco13     release 1.3: the patched RTL's synthesis, the patch, the ECO, its repair and the final
#               database
#     checks    the flow's checks of 1.3's layout (routing, slack, capture and shift) and the ECO's
#               figures (eco13-report)
#   sign-off lane, 4 cores:
#     tests     the tests of 1.3's sources, in their copy (test-eco13): the bench built with 4 jobs,
#               the simulations one at a time; then 1.3's new cases against release 1.2's RTL, each of
#               which must fail there (eco-cases-on-1-2)
#     function  the sign-off's function checks of 1.3 (-j 4)
#     netlist   equivalence (4 threads), then the scan flush (2), once eco13 has passed
#   early lane, once eco13 has passed:
#     early     the sign-off's early check on 1.3's final DEF, which runs its modes and corners side
#               by side (about 3 cores for 7.5 minutes)
# The patched sources are written once before the lanes start, so that all read the same copy. A
# lane runs one branch at a time. Until eco13 has passed at most 8 + 4 = 12 threads are pinned; in
# the few minutes of checks beside netlist and early, about 15. Every branch runs whose inputs were
# built, whether the branch before it passed or not. The branches after eco13 take its results as
# built (make -o), so that no two sub-makes walk the chain of stages at once. make ci prints each
# branch's outcome and time, and fails if any branch failed or could not run.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS ?= 4
CI_BENCH_JOBS ?= 4
CI_EQUIV_THREADS ?= 4
CI_SCAN_THREADS ?= 2
CI_BRANCHES := base final metal eco13 checks early tests function netlist
CI_BRANCH = sh .ci/branch run
CI_MAKE = $(MAKE) --no-print-directory -j1 BASE_GOAL=final
CI_BUILT = -o eco13 -o stage-eco13-finish -o eco13-sources

ci:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/ci_start $(foreach name,$(CI_BRANCHES),$(LOGS)/ci_$(name).status)
	@date +%s > $(LOGS)/ci_start
	@$(MAKE) --no-print-directory eco13-sources
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-,$(CI_BRANCHES))
	@sh .ci/branch report $(LOGS) $(CI_BRANCHES)

signoff-function: eco13-sources
	signoff run signoff/$(DESIGN_TOP)_1_3.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff-ci

# The tests of release 1.2's sources, run in their copy: every run.sh under tests/ but the flow's
# checks and the scan flush, which need a layout
test-metal-eco: metal-eco-sources
	@status=0; for script in $$(ls $(METAL_ECO_SRC)/tests/*/run.sh $(METAL_ECO_SRC)/tests/*/*/run.sh \
	  | grep -v -e '/tests/flow/' -e '/tests/scan/' | sort); do \
	  echo "== $$script"; sh $$script || status=1; \
	done; exit $$status

# The new cases of release 1.2 against release 1.1's RTL: each must fail there
eco-cases-on-1-1:
	sh tools/eco_cases_on_1_1.sh

# The order-only prerequisites set the order within a lane, and netlist after eco13; the third
# argument of a branch names the branches whose results it reads. Their errors are ignored here,
# since the report judges them. The sub-makes run one target at a time (-j1), so that a branch
# keeps to its cores. Only base, final, metal and eco13 build layout stages, one after the other;
# the branches beside them only read what these built.
ci-base:
	-@$(CI_BRANCH) base $(LOGS) - $(CI_MAKE) base

ci-final: | ci-base
	-@$(CI_BRANCH) final $(LOGS) base $(CI_MAKE) final

ci-metal: | ci-final
	-@$(CI_BRANCH) metal $(LOGS) final $(CI_MAKE) metal-eco

ci-eco13: | ci-metal
	-@$(CI_BRANCH) eco13 $(LOGS) metal $(CI_MAKE) stage-eco13-finish eco13-synth

ci-checks: | ci-eco13
	-@$(CI_BRANCH) checks $(LOGS) eco13 $(CI_MAKE) $(CI_BUILT) -k check-eco13 eco13-report

ci-early: | ci-eco13
	-@$(CI_BRANCH) early $(LOGS) eco13 $(CI_MAKE) $(CI_BUILT) early-eco13

ci-tests:
	-@BENCH_JOBS=$(CI_BENCH_JOBS) $(CI_BRANCH) tests $(LOGS) - $(CI_MAKE) $(CI_BUILT) -k test-eco13 eco-cases-on-1-2

ci-function: | ci-tests
	-@$(CI_BRANCH) function $(LOGS) - $(CI_MAKE) $(CI_BUILT) signoff-function

ci-netlist: | ci-function ci-eco13
	-@EQUIV_THREADS=$(CI_EQUIV_THREADS) SCAN_THREADS=$(CI_SCAN_THREADS) \
	  $(CI_BRANCH) netlist $(LOGS) eco13 $(CI_MAKE) $(CI_BUILT) -k equiv-eco13 scan-eco13
