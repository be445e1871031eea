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

.PHONY: ci all synth floorplan place cts spares route final gds picture readme-picture views handoff test signoff early clean-layout
.PHONY: test-rtl test-netlist equiv signoff-function ci-base ci-final ci-checks ci-function ci-netlist ci-tests
.PHONY: check-placed check-clocks check-routed check-capture check-shift check-bumps bump-map ir-estimate ir-layers grid-trial
.PHONY: stage-floorplan stage-scan-swap stage-pdn stage-place-global stage-scan-stitch stage-place
.PHONY: stage-cts stage-spares stage-route stage-eco stage-finish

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

# Spare cells for metal-only fixes in free sites, once the trees are built
stage-spares: cts
	$(call run_stage,spares,flow/spares.tcl,$(BUILD)/spares/6_spares.odb,\
	  $(BUILD)/cts/$(DESIGN_TOP)_cts.odb flow/spares.tcl flow/spare_cells.tcl $(FLOW_COMMON))

spares: stage-spares

# Global and detailed routing
stage-route: spares
	$(call run_stage,route,flow/route.tcl,$(BUILD)/route/$(DESIGN_TOP)_routed.odb,\
	  $(BUILD)/spares/6_spares.odb $(CONSTRAINTS) flow/route.tcl $(FLOW_COMMON))

route: stage-route

# ECO on the routed database, then fill and the final database, DEF and netlist
stage-eco: route
	$(call run_stage,eco,flow/eco.tcl,$(BUILD)/final/8_eco.odb,\
	  $(BUILD)/route/$(DESIGN_TOP)_routed.odb $(CONSTRAINTS) flow/eco.tcl $(FLOW_COMMON))

stage-finish: stage-eco
	$(call run_stage,finish,flow/finish.tcl,$(BUILD)/final/$(DESIGN_TOP).odb,\
	  $(BUILD)/final/8_eco.odb flow/finish.tcl $(FLOW_COMMON))

final: stage-finish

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

# The README's picture of the routed layout of the release, committed with the run that made it
readme-picture:
	@mkdir -p doc/images $(LOGS)
	$(PICTURE_RUN) -rd layout_def=$(BUILD)/final/$(DESIGN_TOP).def \
	  -rd picture=doc/images/$(DESIGN_TOP)_routed.png -rd width=900 > $(LOGS)/readme_picture.log 2>&1
# Hand-off to chip integration, built from the final layout ($(HANDOFF_FINAL)) with the tree's
# constraints into $(HANDOFF): GDS, netlists, SPEF, abstract LEF, Liberty at SS, TT and FF, the
# constraints of every mode, the PHY views and the north pin order, timing reports of every mode and
# corner, IR reports and drop map, the views check and a manifest. The parts run side by side, one
# core each; each part lists what it wrote in $(HANDOFF_DATA)/built/, which the manifest reads. Each
# timing model (flow/views.tcl) and each timing report (flow/handoff_timing.tcl) is written in a
# session of its own with one corner loaded, so that no view takes another corner's clock-to-output.
HANDOFF := $(BUILD)/handoff
HANDOFF_DATA := $(BUILD)/handoff_data
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
# The committed bump map, which the sign-off reads; check-bumps holds it equal to the floorplan's
HANDOFF_BUMPS ?= signoff/$(DESIGN_TOP).bumps.toml
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner))
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(mode)-$(corner)))
HANDOFF_BUILT = $(HANDOFF_DATA)/built/$(1).txt
export HANDOFF HANDOFF_DATA HANDOFF_BUMPS HANDOFF_FINAL

.PHONY: handoff-parts handoff-copy handoff-layout handoff-ir handoff-map handoff-check
.PHONY: $(HANDOFF_LIBS) $(HANDOFF_TIMING)

handoff: gds
	@rm -rf $(HANDOFF) $(HANDOFF_DATA)
	@mkdir -p $(HANDOFF) $(HANDOFF_DATA)/built $(LOGS)
	python3 flow/handoff_manifest.py source --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def \
	  --db $(HANDOFF_FINAL)/$(DESIGN_TOP).odb --out $(HANDOFF_DATA)/source.txt
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) THREADS=$(HANDOFF_THREADS) handoff-parts
	python3 flow/handoff_manifest.py manifest --folder $(HANDOFF) --lists $(HANDOFF_DATA)/built \
	  --source $(HANDOFF_DATA)/source.txt --out $(HANDOFF)/MANIFEST.txt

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
	  --sdc $(HANDOFF_DATA)/timing/$(subst -,_,$*)/effective.sdc --config signoff/$(DESIGN_TOP).toml \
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

# The block's LEF and Liberty against the final DEF, and the bad inputs that must fail; the
# abstract LEF against the released one (tests/cases/released_abstract/d2dcap.lef), byte for byte, since
# the outline, the pins and the blockages stay as chip integration has them
HANDOFF_RELEASED_LEF := tests/cases/released_abstract/d2dcap.lef
handoff-check: handoff-layout $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF)/reports
	{ sed 's/^/# /' $(HANDOFF_DATA)/source.txt; python3 tests/views/check_block_views.py --views $(HANDOFF) \
	  --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def --design $(DESIGN_TOP) --cases tests/cases/block_views; } \
	  > $(HANDOFF)/reports/views_check.txt; status=$$?; cat $(HANDOFF)/reports/views_check.txt; exit $$status
	{ echo "# abstract LEF against the released abstract $(HANDOFF_RELEASED_LEF)"; \
	  if cmp -s $(HANDOFF_RELEASED_LEF) $(HANDOFF)/$(DESIGN_TOP).lef; then \
	    echo "PASS lef_released: identical, sha256 $$(sha256sum < $(HANDOFF)/$(DESIGN_TOP).lef | cut -d' ' -f1)"; \
	  else echo "FAIL lef_released: the abstracts differ"; diff $(HANDOFF_RELEASED_LEF) $(HANDOFF)/$(DESIGN_TOP).lef | head -20; fi; } \
	  > $(HANDOFF)/reports/lef_released.txt; cat $(HANDOFF)/reports/lef_released.txt; grep -q '^PASS lef_released' $(HANDOFF)/reports/lef_released.txt
	@printf '%s\n' $(HANDOFF)/reports/views_check.txt $(HANDOFF)/reports/lef_released.txt > $(call HANDOFF_BUILT,$@)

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

# Spare cells: the check of the spares stage's database against the placement before the spares,
# and the same check on a copy with planted faults, each of which must show as a failing check
.PHONY: check-spares check-spares-faults
SPARE_DB := $(BUILD)/spares/6_spares.odb
SPARE_START_DEF := $(BUILD)/spares/6_before_spares.def
SPARE_FAULTS := $(BUILD)/spare_faults
SPARE_PLANTED := spare_placement check_placement dont_touch supplies inputs_tied outputs_open start_cells_in_place

check-spares: spares
	CHECK_DB=$(SPARE_DB) CHECK_START=$(SPARE_START_DEF) $(LAYOUT_RUN) -log $(LOGS)/check_spares.log \
	  tests/flow/check_spares.tcl

check-spares-faults: spares
	@mkdir -p $(SPARE_FAULTS) $(LOGS)
	@rm -f $(LOGS)/check_spares_faults.log
	FAULT_DB=$(SPARE_DB) FAULT_OUT=$(SPARE_FAULTS)/$(DESIGN_TOP).odb $(LAYOUT_RUN) \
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

# The new cases of release 1.4 against release 1.3's RTL: each must fail there
.PHONY: cases-on-1-3
cases-on-1-3:
	sh tools/cases_on_1_3.sh $(BUILD)/cases_on_1_3

# Equivalence of the final netlist with the RTL; it needs make final first
equiv:
	sh tools/equiv/run.sh $(BUILD)/final/$(DESIGN_TOP).v

# The whole sign-off of the release; SIGNOFF_FLAGS passes --record, --release or -j
SIGNOFF_FLAGS ?=
signoff: gds
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS)

# The sign-off's early check on the placed design, and on the final DEF (the sign-off's layout tool
# reads no database of this flow's layout tool: its schema is newer)
EARLY_RUN = signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/place/$(DESIGN_TOP)_placed.def --out $(BUILD)/signoff-early

early: place
	$(EARLY_RUN)

early-final: final
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/final/$(DESIGN_TOP).def --out $(BUILD)/signoff-early-final

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/spares $(BUILD)/route $(BUILD)/final $(BUILD)/stamps

# Continuous integration: the layout from synthesis to the final database (no GDS), the flow's checks
# of it, equivalence of its netlist with the RTL and the scan flush, the sign-off's early check on its
# DEF, the tests of the sources, and the sign-off command's function checks. It runs as branches in
# three lanes side by side, each branch with its own log in $(LOGS)/ci_NAME.log:
#   layout lane, THREADS (8, tools/tools.mk):
#     layout    synthesis and the layout stages to the final database (make final)
#     checks    the flow's checks: bump map, placement, clocks, spares (and their planted faults),
#               routing and slack, capture and shift
#   sign-off lane, 4 cores:
#     tests     the tests of the sources (test-rtl): the bench built with 4 jobs, the simulations one
#               at a time; then release 1.4's new cases against release 1.3's RTL, each of which must
#               fail there (cases-on-1-3)
#     function  the sign-off's function checks (-j 4)
#     netlist   equivalence (4 threads), then the scan flush (2), once layout has passed
#   early lane, once layout has passed:
#     early     the sign-off's early check on the final DEF, which runs its modes and corners side by
#               side (about 3 cores for 7.5 minutes)
# A lane runs one branch at a time. Until layout has passed at most 8 + 4 = 12 threads are pinned; in
# the few minutes of checks beside netlist and early, about 15. Every branch runs whose inputs were
# built, whether the branch before it passed or not. The branches after layout take its results as
# built (make -o), so that no two sub-makes walk the chain of stages at once. make ci prints each
# branch's outcome and time, and fails if any branch failed or could not run.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS ?= 4
CI_BENCH_JOBS ?= 4
CI_EQUIV_THREADS ?= 4
CI_SCAN_THREADS ?= 2
CI_BRANCHES := layout checks early tests function netlist
CI_BRANCH = sh .ci/branch run
CI_MAKE = $(MAKE) --no-print-directory -j1
CI_BUILT = -o final -o stage-finish -o stage-eco -o stage-route -o stage-spares -o spares -o stage-cts -o cts \
  -o place -o stage-place -o stage-scan-stitch -o stage-place-global -o floorplan -o stage-pdn -o stage-scan-swap \
  -o stage-floorplan -o synth

ci:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/ci_start $(foreach name,$(CI_BRANCHES),$(LOGS)/ci_$(name).status)
	@date +%s > $(LOGS)/ci_start
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-,$(CI_BRANCHES))
	@sh .ci/branch report $(LOGS) $(CI_BRANCHES)

signoff-function:
	signoff run signoff/$(DESIGN_TOP).toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff-ci

# The order-only prerequisites set the order within a lane, and netlist after layout; the third
# argument of a branch names the branches whose results it reads. Their errors are ignored here,
# since the report judges them. The sub-makes run one target at a time (-j1), so that a branch keeps
# to its cores. Only layout builds layout stages; the branches beside it only read what it built.
ci-layout:
	-@$(CI_BRANCH) layout $(LOGS) - $(CI_MAKE) final

ci-checks: | ci-layout
	-@$(CI_BRANCH) checks $(LOGS) layout $(CI_MAKE) $(CI_BUILT) -k check-bumps check-placed check-clocks check-spares \
	  check-spares-faults check-routed check-capture check-shift

ci-early: | ci-layout
	-@$(CI_BRANCH) early $(LOGS) layout $(CI_MAKE) $(CI_BUILT) early-final

ci-tests:
	-@BENCH_JOBS=$(CI_BENCH_JOBS) $(CI_BRANCH) tests $(LOGS) - $(CI_MAKE) -k test-rtl cases-on-1-3

ci-function: | ci-tests
	-@$(CI_BRANCH) function $(LOGS) - $(CI_MAKE) signoff-function

ci-netlist: | ci-function ci-layout
	-@EQUIV_THREADS=$(CI_EQUIV_THREADS) SCAN_THREADS=$(CI_SCAN_THREADS) \
	  $(CI_BRANCH) netlist $(LOGS) layout $(CI_MAKE) $(CI_BUILT) -k equiv test-netlist
