# Worsted-OMB build

include tools/tools.mk

BUILD ?= build/worsted_omb
PLATFORM := build/platform/asap7
RESULTS := $(BUILD)/orfs/results/asap7/worsted_omb/base
REPORTS := $(BUILD)/orfs/reports/asap7/worsted_omb/base
NUM_CORES ?= 8
export NUM_CORES

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_SCRIPTS := flow/config.mk $(BUILD)/floorplan_settings.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/platform/layer_rc.tcl flow/platform/margins.tcl
SPARES_SCRIPTS := flow/spares.tcl $(BUILD)/floorplan_settings.tcl
REGIONS_SCRIPTS := flow/lane_region.tcl $(BUILD)/floorplan_settings.tcl $(BUILD)/lane_region.setting
PLACE_SCRIPTS := flow/config.mk $(BUILD)/floorplan_settings.tcl flow/scan_stitch.tcl flow/pins.tcl flow/port_registers.tcl \
  flow/post_global_place.tcl flow/scan_enable_tree.tcl flow/report_placed.tcl flow/platform/layer_rc.tcl
CTS_SCRIPTS := flow/config.mk flow/pre_cts.tcl flow/repair.tcl flow/port_buffers.tcl flow/cts.tcl flow/gate_levels.tcl flow/cts_post.tcl flow/platform/margins.tcl \
  flow/platform/layer_rc.tcl
GRT_SCRIPTS := flow/config.mk flow/pre_grt.tcl flow/repair.tcl flow/report_grt.tcl flow/report_units.tcl flow/platform/margins.tcl flow/platform/layer_rc.tcl
ROUTE_SCRIPTS := flow/config.mk
ECO_SCRIPTS := flow/config.mk flow/eco.tcl flow/platform/libraries.tcl flow/platform/margins.tcl flow/platform/layer_rc.tcl
FINAL_SCRIPTS := flow/config.mk flow/report_final.tcl flow/report_units.tcl flow/platform/layer_rc.tcl
LAYOUT := $(ORFS) -j 1 DESIGN_CONFIG=$(abspath flow/config.mk) BUILD_DIR=$(abspath $(BUILD))

.PHONY: all platform floorplan-power synth floorplan spares regions place cts grt route eco final views views-commit model-check image floorplan-image check early correlation triage unit-groups vt-stages signoff clean FORCE
all: final

platform: $(PLATFORM)/config.mk
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
spares: $(BUILD)/spares.odb
regions: $(BUILD)/regions.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.def
grt: $(BUILD)/grt.def
route: $(BUILD)/routed.def
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.def $(BUILD)/final.gds

# A stage is redone only when the content of one of its inputs changes: each signature file
# is rewritten only when the hashes of its inputs differ from the last run's.
SIGNED_platform := flow/platform/make_platform.py $(wildcard flow/platform/*.txt)
SIGNED_synth := $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(wildcard flow/platform/*.txt) \
  flow/platform/layer_rc.tcl $(PLATFORM)/removed_cells.txt
SIGNED_floorplan := $(BUILD)/synth.v $(BUILD)/layout.sdc $(FLOORPLAN_SCRIPTS)
SIGNED_spares := $(BUILD)/floorplan.odb $(SPARES_SCRIPTS)
SIGNED_regions := $(BUILD)/spares.odb $(REGIONS_SCRIPTS)
SIGNED_place := $(BUILD)/regions.odb $(PLACE_SCRIPTS)
SIGNED_cts := $(BUILD)/placed.odb $(CTS_SCRIPTS)
SIGNED_grt := $(BUILD)/cts.odb $(GRT_SCRIPTS)
SIGNED_route := $(BUILD)/grt.odb $(ROUTE_SCRIPTS)
MODE_SDC := $(BUILD)/func_mode.sdc $(BUILD)/shift_mode.sdc $(BUILD)/capture_mode.sdc
SIGNED_eco := $(BUILD)/routed.odb $(ECO_SCRIPTS) $(MODE_SDC)
SIGNED_final := $(BUILD)/eco.odb $(FINAL_SCRIPTS)

# A stage starts from the saved database and SDC of the one before, since the flow's own results
# folder is emptied whenever the floorplan is redone.
restore = mkdir -p $(RESULTS) && cp $(BUILD)/$(1).odb $(RESULTS)/$(2).odb && cp $(BUILD)/$(1).sdc $(RESULTS)/$(2).sdc

$(BUILD)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNED_$*) | cmp -s - $@ || sha256sum $(SIGNED_$*) > $@

$(BUILD)/synth.sig: $(PLATFORM)/config.mk
$(BUILD)/floorplan.sig: $(BUILD)/synth.v $(BUILD)/layout.sdc $(BUILD)/floorplan_settings.tcl
$(BUILD)/spares.sig: $(BUILD)/floorplan.odb $(BUILD)/floorplan_settings.tcl
$(BUILD)/regions.sig: $(BUILD)/spares.odb $(BUILD)/floorplan_settings.tcl $(BUILD)/lane_region.setting
$(BUILD)/place.sig: $(BUILD)/regions.odb $(BUILD)/floorplan_settings.tcl
$(BUILD)/cts.sig: $(BUILD)/placed.odb
$(BUILD)/grt.sig: $(BUILD)/cts.odb
$(BUILD)/route.sig: $(BUILD)/grt.odb
$(BUILD)/eco.sig: $(BUILD)/routed.odb $(MODE_SDC)
$(BUILD)/final.sig: $(BUILD)/eco.odb

# Every stage first removes what it and the later stages wrote in the build folder, so that no report or DEF
# outlives the step that wrote it.
OUTPUTS_synth := synth.v synth.log synth_area.txt synth_cells.txt synth_estimate.txt synth_paths.txt synth_results.txt \
  synth_registers.tsv stages
OUTPUTS_floorplan := floorplan.odb floorplan.sdc floorplan.def floorplan.log floorplan_def.log
OUTPUTS_spares := spares.odb spares.sdc spares.log
OUTPUTS_regions := regions.odb regions.sdc regions.log lane_region.txt
OUTPUTS_place := placed.odb placed.sdc placed.def placed_timing.rpt place.log placed_def.log scan_chains.txt units/placed.*
OUTPUTS_cts := cts.odb cts.sdc cts.def cts.log cts_def.log units/cts.*
OUTPUTS_grt := grt.odb grt.sdc grt.def grt_timing.rpt grt_units.rpt grt.log grt_def.log units/grt.*
OUTPUTS_route := routed.odb routed.sdc routed.def route.log routed_def.log units/routed.*
OUTPUTS_eco := eco.odb eco.sdc eco_timing.rpt eco.log eco_report.log eco
OUTPUTS_final := final.odb final.gds final.def final_timing.rpt final_paths.rpt final_units.rpt final.log final_def.log \
  correlation checks
STAGE_ORDER := synth floorplan spares regions place cts grt route eco final
stage_position = $(if $(filter $(1),$(firstword $(2))),x,x $(call stage_position,$(1),$(wordlist 2,99,$(2))))
stages_from = $(wordlist $(words $(call stage_position,$(1),$(STAGE_ORDER))),99,$(STAGE_ORDER))
fresh = rm -rf $(addprefix $(BUILD)/,$(foreach stage,$(call stages_from,$(1)),$(OUTPUTS_$(stage))))

# technology set-up
$(PLATFORM)/config.mk: $(BUILD)/platform.sig
	python3 flow/platform/make_platform.py --target $(PLATFORM)

# floorplan numbers: the hooks' settings, and a check that the committed IR drop feed points are current
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
POWER_SOURCES := signoff/worsted_omb.power.toml
RELEASED_PINS := views/release_1.1/worsted_omb.lef
FLOORPLAN_PLAN = python3 flow/floorplan.py --lef $(MACRO_LEFS) --config flow/config.mk --power $(POWER_SOURCES) --pins $(RELEASED_PINS)
$(BUILD)/floorplan_settings.tcl: flow/floorplan.py flow/config.mk $(POWER_SOURCES) $(RELEASED_PINS) $(PLATFORM)/config.mk
	@mkdir -p $(@D)
	$(FLOORPLAN_PLAN) --check --tcl $@

floorplan-power: $(PLATFORM)/config.mk
	$(FLOORPLAN_PLAN)

# constraints for the layout steps, with the common file inlined
$(BUILD)/layout.sdc: constraints/layout.sdc constraints/worsted_omb.sdc
	@mkdir -p $(@D)
	sed -e '/^source \[file join/{r constraints/worsted_omb.sdc' -e 'd}' constraints/layout.sdc > $@

# synthesis
$(BUILD)/synth.v: $(BUILD)/synth.sig $(BUILD)/layout.sdc
	@$(call fresh,synth)
	$(SYNTH) $(BUILD) $(PLATFORM) $(BUILD)/layout.sdc $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -A3 '^cells' $(BUILD)/synth_results.txt

# floorplan: outline, scan swap, macros, taps and power grid
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig
	@$(call fresh,floorplan)
	rm -rf $(BUILD)/orfs
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(BUILD)/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	grep -hE '^(outline|macros|tapcell|scan_swap):' $(BUILD)/floorplan.log
	cp $(RESULTS)/2_floorplan.sdc $(BUILD)/floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/floorplan_def.log

# spare cell islands, placed fixed on the floorplan generator's grid
$(BUILD)/spares.odb: $(BUILD)/spares.sig
	@$(call fresh,spares)
	IN_DB=$(abspath $(BUILD)/floorplan.odb) OUT_DB=$(abspath $@) FLOORPLAN_SETTINGS=$(abspath $(BUILD)/floorplan_settings.tcl) \
	  $(PNR) flow/spares.tcl > $(BUILD)/spares.log 2>&1 || (tail -20 $(BUILD)/spares.log; exit 1)
	grep -h '^spares:' $(BUILD)/spares.log
	cp $(BUILD)/floorplan.sdc $(BUILD)/spares.sdc

# lane region: the lanes and the pointer crossbar, listed for the floorplan check, and with LANE_REGION = 1
# fenced into the pointer cluster for global placement. Release 2.0 places them without the fence, which lost
# in the comparison of runs/placement_regions.rst.
LANE_REGION ?= 0
$(BUILD)/lane_region.setting: FORCE
	@mkdir -p $(@D)
	@echo "LANE_REGION = $(LANE_REGION)" | cmp -s - $@ || echo "LANE_REGION = $(LANE_REGION)" > $@

$(BUILD)/regions.odb: $(BUILD)/regions.sig
	@$(call fresh,regions)
	IN_DB=$(abspath $(BUILD)/spares.odb) OUT_DB=$(abspath $@) FLOORPLAN_SETTINGS=$(abspath $(BUILD)/floorplan_settings.tcl) \
	  LANE_REGION=$(LANE_REGION) LANE_REGION_FILE=$(abspath $(BUILD)/lane_region.txt) \
	  $(PNR) flow/lane_region.tcl > $(BUILD)/regions.log 2>&1 || (tail -20 $(BUILD)/regions.log; exit 1)
	grep -h '^lane_region:' $(BUILD)/regions.log
	cp $(BUILD)/floorplan.sdc $(BUILD)/regions.sdc

# placement: global placement, pins, resizing and detailed placement
$(BUILD)/placed.odb: $(BUILD)/place.sig
	@$(call fresh,place)
	$(call restore,regions,2_floorplan)
	rm -f $(RESULTS)/3_*
	$(LAYOUT) do-place > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	grep -hE '^(scan_stitch: [0-9]|scan_enable_tree:|pins:|port_registers:|post_global_place:)' $(BUILD)/place.log
	cp $(REPORTS)/3_placed_timing.rpt $(BUILD)/placed_timing.rpt
	cp $(RESULTS)/3_place.sdc $(BUILD)/placed.sdc
	cp $(RESULTS)/3_place.odb $@

$(BUILD)/placed.def: $(BUILD)/placed.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/placed_def.log
	grep -E '^(placed|tns|wns|worst slack)' $(BUILD)/placed_timing.rpt

# clock tree: trunk, trees, SRAM clock pins and repair at both corners
$(BUILD)/cts.odb: $(BUILD)/cts.sig
	@$(call fresh,cts)
	$(call restore,placed,3_place)
	rm -f $(RESULTS)/4_*
	$(LAYOUT) do-cts > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	grep -hE '^(cts|cts_post): [0-9]' $(BUILD)/cts.log | head -8
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@

$(BUILD)/cts.def: $(BUILD)/cts.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/cts_def.log

# global route with repair, which stops with an error on overflow; detailed routing starts only
# with setup within GRT_SLACK_FLOOR (ps) of met
GRT_SLACK_FLOOR ?= -25
$(BUILD)/grt.odb: $(BUILD)/grt.sig
	@$(call fresh,grt)
	$(call restore,cts,4_cts)
	rm -f $(RESULTS)/5_1_*
	$(LAYOUT) do-5_1_grt > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; exit 1)
	cp $(REPORTS)/5_1_grt_timing.rpt $(BUILD)/grt_timing.rpt
	cp $(REPORTS)/5_1_grt_units.rpt $(BUILD)/grt_units.rpt
	grep -E '^(grt|tns|wns|worst slack)' $(BUILD)/grt_timing.rpt
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/grt.sdc
	cp $(RESULTS)/5_1_grt.odb $@

$(BUILD)/grt.def: $(BUILD)/grt.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/grt_def.log

# detailed route on the global route's guides, then filler cells
$(BUILD)/routed.odb: $(BUILD)/route.sig
	@$(call fresh,route)
	awk -v floor=$(GRT_SLACK_FLOOR) '/^worst slack max/ { found = 1; if ($$4 < floor) { \
	  print "route: global-route setup slack " $$4 " ps is below " floor " ps"; exit 1 } } \
	  END { if (!found) exit 1 }' $(BUILD)/grt_timing.rpt
	$(call restore,grt,5_1_grt)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1 || \
	  (tail -20 $(BUILD)/route.log; exit 1)
	grep -E 'Number of violations = |^Total wire length =' $(BUILD)/route.log | tail -2
	cp $(RESULTS)/5_route.sdc $(BUILD)/routed.sdc
	cp $(RESULTS)/5_route.odb $@

$(BUILD)/routed.def: $(BUILD)/routed.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/routed_def.log

# post-route ECO: repair on extracted wires in every mode at SS and FF, route the touched nets, then
# extract and time every scene again; the report step fails on any violation
ECO_DIR := $(BUILD)/eco
ECO_RUN = ECO_DIR=$(abspath $(ECO_DIR)) SDC_DIR=$(abspath $(BUILD)) $(LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl)
$(BUILD)/eco.odb: $(BUILD)/eco.sig
	@$(call fresh,eco)
	rm -rf $(ECO_DIR) $@
	mkdir -p $(ECO_DIR)
	ECO_STEP=repair IN_DB=$(abspath $(BUILD)/routed.odb) OUT_DB=$(abspath $(ECO_DIR)/eco.odb) $(ECO_RUN) \
	  RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1
	@grep -E '^eco: ' $(BUILD)/eco.log
	@test -f $(ECO_DIR)/eco.odb || (tail -20 $(BUILD)/eco.log; echo "eco: no database written"; exit 1)
	ECO_STEP=report IN_DB=$(abspath $(ECO_DIR)/eco.odb) OUT_DB= $(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_report \
	  > $(BUILD)/eco_report.log 2>&1
	@grep -E '^eco: (after|worst)' $(BUILD)/eco_report.log
	@grep -q '^eco: PASS' $(BUILD)/eco_report.log || (tail -20 $(BUILD)/eco_report.log; exit 1)
	cp $(ECO_DIR)/eco_timing.rpt $(BUILD)/eco_timing.rpt
	cp $(BUILD)/routed.sdc $(BUILD)/eco.sdc
	cp $(ECO_DIR)/eco.odb $@

# final: density fill, extraction, timing at both corners and the merged GDS
$(BUILD)/final.odb: $(BUILD)/final.sig
	@$(call fresh,final)
	$(call restore,eco,5_route)
	rm -f $(RESULTS)/6_*
	$(LAYOUT) do-finish do-gds > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	cp $(REPORTS)/6_final_timing.rpt $(BUILD)/final_timing.rpt
	cp $(REPORTS)/6_final_paths.rpt $(BUILD)/final_paths.rpt
	cp $(REPORTS)/6_final_units.rpt $(BUILD)/final_units.rpt
	grep -E '^(routed|tns|wns|worst slack)' $(BUILD)/final_timing.rpt
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.odb $@

$(BUILD)/final.gds: $(BUILD)/final.odb

$(BUILD)/final.def: $(BUILD)/final.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(BUILD)/final_def.log

# hand-off views
VIEWS ?= build/views
VIEW_FILES := $(addprefix $(VIEWS)/worsted_omb, .gds .lef _ss.lib _tt.lib _ff.lib .v _max.spef _min.spef \
  _func.sdc _capture.sdc _shift.sdc)
VIEW_SCRIPTS := flow/write_view.tcl flow/platform/libraries.tcl flow/platform/layer_rc.tcl
VIEW = PLATFORM_DIR=$(abspath $(PLATFORM)) FLOW_DIR=$(abspath flow) IN_DB=$(BUILD)/final.odb $(PNR) flow/write_view.tcl
CORNER_ss := SS
CORNER_tt := TT
CORNER_ff := FF
CORNER_max := SS
CORNER_min := FF

views: $(VIEW_FILES)

# mode constraints with the common file inlined
.SECONDARY: $(BUILD)/func_mode.sdc $(BUILD)/capture_mode.sdc $(BUILD)/shift_mode.sdc
$(BUILD)/%_mode.sdc: constraints/%.sdc constraints/worsted_omb.sdc
	@mkdir -p $(@D)
	sed -e '/^source \[file join/{r constraints/worsted_omb.sdc' -e 'd}' $< > $@

# The timing models are written without the driving cells, which they would count into every arc.
$(BUILD)/model.sdc: $(BUILD)/func_mode.sdc
	sed -e '/set_driving_cell/d' $< > $@

$(VIEWS)/worsted_omb.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract keeps the supply pins only where the bumps land, on the M9 straps under each pad, so that the
# SoC joins the block's grid at its bumps and nowhere else.
$(VIEWS)/worsted_omb_grid.lef: $(BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lef OUT=$@ $(VIEW) > $(BUILD)/view_lef.log 2>&1 || (tail -20 $(BUILD)/view_lef.log; exit 1)

$(VIEWS)/worsted_omb.lef: $(VIEWS)/worsted_omb_grid.lef flow/lef_supply_pins.py $(POWER_SOURCES) scripts/check_lef.py
	python3 flow/lef_supply_pins.py --lef $< --power $(POWER_SOURCES) --out $@.tmp
	python3 scripts/check_lef.py --original $< --reduced $@.tmp --power $(POWER_SOURCES) \
	  > $(BUILD)/check_lef.log 2>&1 || (cat $(BUILD)/check_lef.log; exit 1)
	tail -2 $(BUILD)/check_lef.log
	mv $@.tmp $@

$(VIEWS)/worsted_omb.v: $(BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=netlist OUT=$@ $(VIEW) > $(BUILD)/view_netlist.log 2>&1 || (tail -20 $(BUILD)/view_netlist.log; exit 1)

# each corner's model in a session of its own, so that no other corner's delays leak into it
$(VIEWS)/worsted_omb_%.lib: $(BUILD)/final.odb $(BUILD)/model.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lib CORNER=$(CORNER_$*) SDC=$(BUILD)/model.sdc OUT=$@ $(VIEW) > $(BUILD)/view_lib_$*.log 2>&1 || \
	  (tail -20 $(BUILD)/view_lib_$*.log; exit 1)

$(VIEWS)/worsted_omb_%.spef: $(BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=spef CORNER=$(CORNER_$*) OUT=$@ $(VIEW) > $(BUILD)/view_spef_$*.log 2>&1 || \
	  (tail -20 $(BUILD)/view_spef_$*.log; exit 1)

$(VIEWS)/worsted_omb_%.sdc: $(BUILD)/final.odb $(BUILD)/%_mode.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=sdc SDC=$(BUILD)/$*_mode.sdc OUT=$@ $(VIEW) > $(BUILD)/view_sdc_$*.log 2>&1 || \
	  (tail -20 $(BUILD)/view_sdc_$*.log; exit 1)

# committed copies of the abstract and the timing models, which sign-off compares with the built ones
COMMITTED_VIEWS := $(addprefix $(VIEWS)/worsted_omb, .lef _ss.lib _tt.lib _ff.lib)
views-commit: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $^ views/

# timing models against flat timing of the routed layout at SS and FF
MODEL_CHECK := $(BUILD)/model_check
model-check: $(BUILD)/model.sdc $(addprefix $(VIEWS)/worsted_omb, _ss.lib _tt.lib _ff.lib)
	@mkdir -p $(MODEL_CHECK)
	MODEL_CHECK_DESIGN=$(abspath $(BUILD)/final.odb) MODEL_CHECK_SDC=$(abspath $(BUILD)/model.sdc) \
	  MODEL_CHECK_VIEWS=$(abspath $(VIEWS)) MODEL_CHECK_DIR=$(abspath $(MODEL_CHECK)) PLATFORM_DIR=$(abspath $(PLATFORM)) \
	  $(PNR) scripts/model_check.tcl > $(MODEL_CHECK)/model_check.log 2>&1 || (tail -20 $(MODEL_CHECK)/model_check.log; exit 1)
	tail -1 $(MODEL_CHECK)/model_check.log

# checks on the placed design
check: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --lane-region $(BUILD)/lane_region.txt

early: $(BUILD)/placed.def
	signoff run signoff/worsted_omb.toml --early $(BUILD)/placed.def

# layout picture for the documents
IMAGE_WIDTH ?= 600
image: $(BUILD)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(IMAGE_WIDTH) PLATFORM_DIR=$(abspath $(PLATFORM)) IN_DEF=$< OUT_IMAGE=doc/layout.png \
	  openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/image.log 2>&1 || (tail -20 $(BUILD)/image.log; exit 1)
	ls -l doc/layout.png

# floorplan picture for the documents, drawn with KLayout's Python
FLOORPLAN_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS = $(foreach vt,L R SL,$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
floorplan-image: $(BUILD)/final.def flow/floorplan_image.py
	$(FLOORPLAN_PYTHON) flow/floorplan_image.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --out doc/floorplan.png --width 800 \
	  > $(BUILD)/floorplan_image.log 2>&1 || (tail -20 $(BUILD)/floorplan_image.log; exit 1)
	tail -1 $(BUILD)/floorplan_image.log

# unit group slack of a saved stage: placed on placement wires, cts on a global route of its own (what the
# global-route repair starts from), grt and routed on a global route
UNITS_STAGE ?= cts
UNITS_WIRES = $(if $(filter placed,$(UNITS_STAGE)),placement,global_route)
unit-groups:
	@mkdir -p $(BUILD)/units
	STAGE_DB=$(abspath $(BUILD)/$(UNITS_STAGE).odb) STAGE_SDC=$(abspath $(BUILD)/$(UNITS_STAGE).sdc) STAGE_WIRES=$(UNITS_WIRES) \
	  PLATFORM_DIR=$(abspath $(PLATFORM)) FLOW_DIR=$(abspath flow) UNIT_REPORT=$(abspath $(BUILD)/units/$(UNITS_STAGE).rpt) \
	  $(PNR) -threads $(NUM_CORES) scripts/stage_units.tcl > $(BUILD)/units/$(UNITS_STAGE).log 2>&1 || \
	  (tail -20 $(BUILD)/units/$(UNITS_STAGE).log; exit 1)
	@grep -E '^units: ' $(BUILD)/units/$(UNITS_STAGE).log

# SLVT share and leakage at TT of each stage's DEF
VT_STAGES := placed cts grt routed final
vt-stages: $(addprefix $(BUILD)/,$(addsuffix .def,$(VT_STAGES)))
	@rm -f $(BUILD)/vt_stages.txt
	@for stage in $(VT_STAGES); do \
	  python3 scripts/leakage.py $(BUILD)/$$stage.def --lib-dir $(PLATFORM)/lib/NLDM --label $$stage >> $(BUILD)/vt_stages.txt || exit 1; \
	done
	@cat $(BUILD)/vt_stages.txt

# layer RC and stage margin correlation: estimate on the global route, OpenRCX on the final route
CORRELATION ?= $(BUILD)/correlation
CORRELATION_ROUTED ?= $(BUILD)/final.def
CORRELATION_ENV = P=$(abspath $(PLATFORM)); \
  export LIB_FILES="$$(ls $$P/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* | grep -v SRAM) $$P/lib/NLDM/fakeram_256x128.lib $$P/lib/NLDM/fakeram7_128x64.lib"; \
  export CORRELATION_DIR=$(abspath $(CORRELATION)) LAYER_PARASITICS_FILE=$(abspath flow/platform/layer_rc.tcl); \
  export GRT_DB=$(abspath $(BUILD)/grt.odb) GRT_SDC=$(abspath $(BUILD)/grt.sdc); \
  export ROUTED_DEF=$(abspath $(CORRELATION_ROUTED)) ROUTED_SDC=$(abspath $(BUILD)/routed.sdc); \
  export RCX_RULES=$$P/rcx_patterns.rules SET_RC_TCL=$$P/setRC.tcl TECH_LEF=$$P/lef/asap7_tech_1x_201209.lef; \
  export SC_LEF="$$P/lef/asap7sc7p5t_28_L_1x_220121a.lef $$P/lef/asap7sc7p5t_28_R_1x_220121a.lef $$P/lef/asap7sc7p5t_28_SL_1x_220121a.lef"; \
  export ADDITIONAL_LEFS="$$P/lef/fakeram_256x128.lef $$P/lef/fakeram7_128x64.lef"

correlation: final
	@mkdir -p $(CORRELATION)
	@$(CORRELATION_ENV); export CORRELATION_STEP=estimate; $(PNR) scripts/rc_correlation.tcl > $(CORRELATION)/estimate.log 2>&1 || \
	  (tail -20 $(CORRELATION)/estimate.log; exit 1)
	@$(CORRELATION_ENV); export CORRELATION_STEP=extract; $(PNR) -threads 3 scripts/rc_correlation.tcl > $(CORRELATION)/extract.log 2>&1; \
	  status=$$?; grep -E "^rc_correlation: (delay|FAIL|PASS)" $(CORRELATION)/extract.log; \
	  python3 scripts/stage_margin.py --grt $(BUILD)/grt_timing.rpt --routed $(CORRELATION)/routed_timing.rpt || status=1; \
	  exit $$status

SIGNOFF_CORES ?= 4
# Power over the replay window and over the whole workload run, on the final layout of $(BUILD), with the power
# by unit group and each SRAM's enable duty. The whole-run figure comes from a copy of the limits without the
# window, for the record only; sign-off judges the window.
POWER_OUT ?= $(BUILD)/power
.PHONY: power-split
power-split:
	@mkdir -p $(POWER_OUT)
	sed -e 's#build/worsted_omb/#$(BUILD)/#' signoff/worsted_omb.toml > $(POWER_OUT)/window.toml
	sed -e '/^from_ns/d' -e '/^to_ns/d' signoff/worsted_omb.limits.toml > $(POWER_OUT)/limits_whole.toml
	sed -e 's#signoff/worsted_omb.limits.toml#$(POWER_OUT)/limits_whole.toml#' $(POWER_OUT)/window.toml > $(POWER_OUT)/whole.toml
	signoff run $(POWER_OUT)/window.toml --only power,ir -j $(SIGNOFF_CORES) --out $(POWER_OUT)/window > $(POWER_OUT)/window.log 2>&1; \
	  tail -1 $(POWER_OUT)/window.log | grep -q '^SIGNOFF PARTIAL' || (tail -20 $(POWER_OUT)/window.log; exit 1)
	signoff run $(POWER_OUT)/whole.toml --only power -j $(SIGNOFF_CORES) --out $(POWER_OUT)/whole > $(POWER_OUT)/whole.log 2>&1; \
	  tail -1 $(POWER_OUT)/whole.log | grep -q '^SIGNOFF PARTIAL' || (tail -20 $(POWER_OUT)/whole.log; exit 1)
	@for run in window whole; do \
	  echo "power-split: $$run"; grep -h '^figures:' $(POWER_OUT)/$$run.log; \
	  python3 scripts/power_groups.py $(POWER_OUT)/$$run/power/instances.tsv --limits signoff/worsted_omb.limits.toml || exit 1; \
	  python3 scripts/macro_duty.py $(POWER_OUT)/$$run/activity/activity.tcl || exit 1; \
	done
	@grep -h -A3 '^Net' $(POWER_OUT)/window/ir/VDD.log $(POWER_OUT)/window/ir/VSS.log | grep -E 'Net|Worstcase|Percentage'

# timing triage by launching and capturing unit, from the routed path report and the sign-off's timing reports
# as they stand (run final and signoff first), and by the unit groups of the descent loop at global route and
# after routing
TRIAGE_FLOW ?= $(BUILD)/final_paths.rpt
TRIAGE_SIGNOFF ?= $(SIGNOFF_OUT)/timing
TRIAGE_UNITS ?= $(BUILD)/grt_units.rpt $(BUILD)/final_units.rpt
triage:
	@mkdir -p $(BUILD)
	python3 scripts/timing_triage.py --flow $(TRIAGE_FLOW) --signoff $(TRIAGE_SIGNOFF) $(addprefix --units ,$(TRIAGE_UNITS)) \
	  > $(BUILD)/triage.txt || (rm -f $(BUILD)/triage.txt; exit 1)
	@echo "triage: tables in $(BUILD)/triage.txt"

# sign-off of a final layout, then the project's own checks on it; every check runs, and any failure fails the
# target. Words: name, configuration, build folder, views folder, scan chain list, source folder, sign-off output and,
# for a metal-only ECO, its list of the spares used.
SIGNOFF_OUT ?= build/signoff/worsted_omb
SIGNOFF_FLAGS ?=
CHECKS := $(BUILD)/checks
define signoff_layout
	@mkdir -p $(3)/checks
	@status=0; \
	echo "signoff: $(1): sign-off run, reports in $(7)"; \
	signoff run $(2) -j $(SIGNOFF_CORES) --out $(7) $(SIGNOFF_FLAGS) > $(3)/checks/signoff.log 2>&1 || status=1; \
	tail -1 $(3)/checks/signoff.log; \
	echo "signoff: $(1): floorplan and layout settings"; \
	python3 scripts/check_floorplan.py --def $(3)/final.def --lane-region $(3)/lane_region.txt --chains $(5) \
	  $(if $(8),--spares-used $(8)) > $(3)/checks/floorplan.log 2>&1 || status=1; \
	tail -1 $(3)/checks/floorplan.log; \
	echo "signoff: $(1): threshold-voltage mix"; \
	python3 scripts/vt_mix.py $(3)/final.def > $(3)/checks/vt_mix.log 2>&1 || status=1; \
	tail -1 $(3)/checks/vt_mix.log; \
	echo "signoff: $(1): clock insertion and skew"; \
	CLOCK_REPORT_DESIGN=$(abspath $(3)/final.odb) CLOCK_REPORT_DIR=$(abspath $(3)/checks/clock_report) \
	  CLOCK_REPORT_SPEF_SS=$(abspath $(4)/worsted_omb_max.spef) CLOCK_REPORT_SPEF_TT=$(abspath $(4)/worsted_omb_max.spef) \
	  CLOCK_REPORT_SPEF_FF=$(abspath $(4)/worsted_omb_min.spef) \
	  $(PNR) scripts/clock_report.tcl > $(3)/checks/clock_report.log 2>&1 || status=1; \
	tail -1 $(3)/checks/clock_report.log; \
	echo "signoff: $(1): scan chain flush"; \
	python3 scripts/scan_flush.py --netlist $(4)/worsted_omb.v --chains $(5) \
	  --out $(3)/checks/scan_flush > $(3)/checks/scan_flush.log 2>&1 || status=1; \
	tail -1 $(3)/checks/scan_flush.log; \
	echo "signoff: $(1): layer RC and stage margin correlation"; \
	$(MAKE) --no-print-directory correlation CORRELATION=$(3)/correlation CORRELATION_ROUTED=$(3)/final.def \
	  > $(3)/checks/correlation.log 2>&1 || status=1; \
	tail -2 $(3)/checks/correlation.log; \
	echo "signoff: $(1): four-state reset simulation"; \
	bash $(6)/tests/xprop/run.sh > $(3)/checks/xprop.log 2>&1 || status=1; \
	tail -1 $(3)/checks/xprop.log; \
	echo $$status > $(3)/checks/status
endef

# Release 5.2 is signed off, then the project's checks run on its layout, and the unit benches on the RTL and
# on the final netlist.
signoff: final views
	$(call signoff_layout,release 5.2,signoff/worsted_omb.toml,$(BUILD),$(VIEWS),$(BUILD)/scan_chains.txt,.,$(SIGNOFF_OUT))
	@echo "signoff: release 5.2: unit benches on the RTL and the final netlist"
	@status=0; \
	$(MAKE) --no-print-directory units > $(BUILD)/checks/units.log 2>&1 || status=1; tail -1 $(BUILD)/checks/units.log; \
	$(MAKE) --no-print-directory units-netlist NETLIST=$(VIEWS)/worsted_omb.v > $(BUILD)/checks/units_netlist.log 2>&1 || status=1; \
	tail -1 $(BUILD)/checks/units_netlist.log; \
	if [ $$status != 0 ]; then echo 1 > $(BUILD)/checks/status; fi
	@if [ "$$(cat $(BUILD)/checks/status)" != 0 ]; then echo "signoff: a check failed on $(BUILD)"; exit 1; fi

clean:
	rm -rf $(BUILD) $(PLATFORM)

include tests/units.mk
include ci.mk
