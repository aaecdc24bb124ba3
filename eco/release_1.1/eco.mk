# ECO 1: the patched sources, built from release 1.0 and the patches in eco/

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_SIGNOFF_OUT ?= build/signoff/worsted_omb_eco1
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl sim tb model tests tools design.json
SIGNED_ECO1_src := $(ECO1_PATCHES) eco/design.py $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: eco-src eco-bench

$(ECO1)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNED_ECO1_$*) | cmp -s - $@ || sha256sum $(SIGNED_ECO1_$*) > $@

# copy the release sources and apply the patches
eco-src: $(ECO1)/design.json
$(ECO1)/design.json: $(ECO1)/src.sig
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.tmp
	mv $@.tmp $@

# testbench runs on the patched sources
eco-bench: $(ECO1)/design.json
	BENCH_BUILD=build/bench bash $(ECO1_SRC)/tests/run_bench.sh

# ECO 1 layout: the patched RTL's cones brought into the release 1.0 final database
ECO1_LAYOUT = $(ORFS) -j 1 DESIGN_CONFIG=$(abspath flow/config.mk) BUILD_DIR=$(abspath $(ECO1))
ECO1_RESULTS := $(ECO1)/orfs/results/asap7/worsted_omb/base
ECO1_REPORTS := $(ECO1)/orfs/reports/asap7/worsted_omb/base
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')
ECO1_LEFS = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SIGNED_ECO1_synth := $(ECO1)/design.json $(SIGNED_ECO1_src) tools/synth.tcl $(wildcard constraints/*.sdc) \
  $(wildcard flow/platform/*.txt) flow/platform/layer_rc.tcl
SIGNED_ECO1_patch := $(ECO1)/synth.v $(BUILD)/final.def eco/cones.py eco/registers.txt
SIGNED_ECO1_route := $(ECO1)/patch.tcl $(BUILD)/final.odb $(BUILD)/scan_chains.txt eco/place_route.tcl \
  flow/config.mk flow/platform/libraries.tcl flow/platform/margins.tcl flow/platform/layer_rc.tcl $(MODE_SDC)
SIGNED_ECO1_final := $(ECO1)/routed.odb $(FINAL_SCRIPTS)

.PHONY: eco1 eco1-synth eco1-route eco1-views eco1-views-commit eco1-model-check
eco1: $(ECO1)/final.def $(ECO1)/final.gds $(ECO1)/timing.rpt
eco1-synth: $(ECO1)/synth.v
eco1-route: $(ECO1)/routed.odb

$(ECO1)/synth.sig: $(ECO1)/design.json $(PLATFORM)/config.mk
$(ECO1)/patch.sig: $(ECO1)/synth.v $(BUILD)/final.def
$(ECO1)/route.sig: $(ECO1)/patch.tcl $(BUILD)/final.odb $(MODE_SDC)
$(ECO1)/final.sig: $(ECO1)/routed.odb

# synthesis of the patched RTL with the release's script
$(ECO1)/synth.v: $(ECO1)/synth.sig $(BUILD)/layout.sdc
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	$(SYNTH) $(ECO1)/synth $(PLATFORM) $(BUILD)/layout.sdc $(ECO1_RTL) > $(ECO1)/synth.log 2>&1 || \
	  (tail -20 $(ECO1)/synth.log; exit 1)
	grep -A3 '^cells' $(ECO1)/synth/synth_results.txt
	cp $(ECO1)/synth/synth.v $@

# edit list: the changed registers' cones, matched against the release layout
$(ECO1)/patch.tcl: $(ECO1)/patch.sig
	python3 eco/cones.py --new $(ECO1)/synth.v --start $(BUILD)/final.def --lef $(ECO1_LEFS) \
	  --registers eco/registers.txt --tcl $@.tmp > $(ECO1)/cones.log 2>&1 || (cat $(ECO1)/cones.log; exit 1)
	grep -E 'changed registers|to build|map onto' $(ECO1)/cones.log
	mv $@.tmp $@

# place and route the patch on the release database, with every start cell locked
$(ECO1)/routed.odb: $(ECO1)/route.sig
	rm -rf $(ECO1)/route $@
	mkdir -p $(ECO1)/route
	ECO1_DIR=$(abspath $(ECO1)/route) ECO1_PATCH=$(abspath $(ECO1)/patch.tcl) SDC_DIR=$(abspath $(BUILD)) \
	  SCAN_CHAINS_IN=$(abspath $(BUILD)/scan_chains.txt) IN_DB=$(abspath $(BUILD)/final.odb) \
	  OUT_DB=$(abspath $(ECO1)/route/routed.odb) \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(abspath eco/place_route.tcl) RUN_LOG_NAME_STEM=eco1_route > $(ECO1)/route.log 2>&1
	@grep -E '^eco1: ' $(ECO1)/route.log | grep -v 'round [0-9], ' || true
	@grep -E '^eco1: round' $(ECO1)/route.log | tail -20 || true
	@test -f $(ECO1)/route/routed.odb || (tail -20 $(ECO1)/route.log; echo "eco1: no database written"; exit 1)
	cp $(ECO1)/route/scan_chains.txt $(ECO1)/scan_chains.txt
	cp $(ECO1)/route/changes.txt $(ECO1)/changes.txt
	cp $(ECO1)/route/routed.odb $@

# every scene timed on the flow's extraction, with the release's report step; the hold target must be met
$(ECO1)/timing.rpt: $(ECO1)/routed.odb flow/eco.tcl
	rm -rf $(ECO1)/report
	mkdir -p $(ECO1)/report
	ECO_STEP=report IN_DB=$(abspath $(ECO1)/routed.odb) OUT_DB= ECO_DIR=$(abspath $(ECO1)/report) SDC_DIR=$(abspath $(BUILD)) \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco1_report > $(ECO1)/report.log 2>&1
	@grep -E '^eco: (after|worst)' $(ECO1)/report.log
	@grep -q '^eco: PASS' $(ECO1)/report.log || (tail -20 $(ECO1)/report.log; exit 1)
	@grep -q '^eco: worst .* met$$' $(ECO1)/report.log || (echo "eco1: the hold target is missed"; exit 1)
	cp $(ECO1)/report/eco_timing.rpt $@

# final: extraction, timing at both corners and the merged GDS, as for the release
$(ECO1)/final.odb: $(ECO1)/final.sig
	mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/6_*
	cp $(ECO1)/routed.odb $(ECO1_RESULTS)/5_route.odb
	cp $(BUILD)/routed.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_LAYOUT) do-finish do-gds > $(ECO1)/final.log 2>&1 || (tail -20 $(ECO1)/final.log; exit 1)
	cp $(ECO1_REPORTS)/6_final_timing.rpt $(ECO1)/final_timing.rpt
	grep -E '^(routed|tns|wns|worst slack)' $(ECO1)/final_timing.rpt
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final.gds
	cp $(ECO1_RESULTS)/6_final.odb $@

$(ECO1)/final.gds: $(ECO1)/final.odb

$(ECO1)/final.def: $(ECO1)/final.odb
	IN_DB=$< OUT_DEF=$@ $(PNR) flow/write_def.tcl > $(ECO1)/final_def.log

# hand-off views of release 1.1, written as the release's are; the abstract's supply pins are cut to the bump straps
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW = PLATFORM_DIR=$(abspath $(PLATFORM)) FLOW_DIR=$(abspath flow) IN_DB=$(ECO1)/final.odb $(PNR) flow/write_view.tcl
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/worsted_omb, .gds .lef _ss.lib _tt.lib _ff.lib .v _max.spef _min.spef \
  _func.sdc _capture.sdc _shift.sdc)
ECO1_COMMITTED := views/release_1.1

eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_VIEWS)/worsted_omb.gds: $(ECO1)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/worsted_omb_grid.lef: $(ECO1)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lef OUT=$@ $(ECO1_VIEW) > $(ECO1)/view_lef.log 2>&1 || (tail -20 $(ECO1)/view_lef.log; exit 1)

$(ECO1_VIEWS)/worsted_omb.lef: $(ECO1_VIEWS)/worsted_omb_grid.lef flow/lef_supply_pins.py $(POWER_SOURCES) scripts/check_lef.py
	python3 flow/lef_supply_pins.py --lef $< --power $(POWER_SOURCES) --out $@.tmp
	python3 scripts/check_lef.py --original views/worsted_omb.lef --reduced $@.tmp --power $(POWER_SOURCES) \
	  > $(ECO1)/check_lef.log 2>&1 || (cat $(ECO1)/check_lef.log; exit 1)
	tail -2 $(ECO1)/check_lef.log
	mv $@.tmp $@

$(ECO1_VIEWS)/worsted_omb.v: $(ECO1)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=netlist OUT=$@ $(ECO1_VIEW) > $(ECO1)/view_netlist.log 2>&1 || (tail -20 $(ECO1)/view_netlist.log; exit 1)

$(ECO1_VIEWS)/worsted_omb_%.lib: $(ECO1)/final.odb $(BUILD)/model.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lib CORNER=$(CORNER_$*) SDC=$(BUILD)/model.sdc OUT=$@ $(ECO1_VIEW) > $(ECO1)/view_lib_$*.log 2>&1 || \
	  (tail -20 $(ECO1)/view_lib_$*.log; exit 1)

$(ECO1_VIEWS)/worsted_omb_%.spef: $(ECO1)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=spef CORNER=$(CORNER_$*) OUT=$@ $(ECO1_VIEW) > $(ECO1)/view_spef_$*.log 2>&1 || \
	  (tail -20 $(ECO1)/view_spef_$*.log; exit 1)

$(ECO1_VIEWS)/worsted_omb_%.sdc: $(ECO1)/final.odb $(BUILD)/%_mode.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=sdc SDC=$(BUILD)/$*_mode.sdc OUT=$@ $(ECO1_VIEW) > $(ECO1)/view_sdc_$*.log 2>&1 || \
	  (tail -20 $(ECO1)/view_sdc_$*.log; exit 1)

eco1-views-commit: $(addprefix $(ECO1_VIEWS)/worsted_omb, .lef _ss.lib _tt.lib _ff.lib)
	@mkdir -p $(ECO1_COMMITTED)
	cp $^ $(ECO1_COMMITTED)/

# Liberty timing of release 1.1 against flat timing of the ECO layout, with the new trailer bits among the outputs
eco1-model-check: $(BUILD)/model.sdc $(addprefix $(ECO1_VIEWS)/worsted_omb, _ss.lib _ff.lib)
	@mkdir -p $(ECO1)/model_check
	MODEL_CHECK_DESIGN=$(abspath $(ECO1)/final.odb) MODEL_CHECK_SDC=$(abspath $(BUILD)/model.sdc) \
	  MODEL_CHECK_VIEWS=$(abspath $(ECO1_VIEWS)) MODEL_CHECK_DIR=$(abspath $(ECO1)/model_check) PLATFORM_DIR=$(abspath $(PLATFORM)) \
	  MODEL_CHECK_OUTPUTS="$(foreach bit,112 113 114 115 116 117 118 119,ex_data[$(bit)] clk_core)" \
	  $(PNR) scripts/model_check.tcl > $(ECO1)/model_check/model_check.log 2>&1 || \
	  (tail -20 $(ECO1)/model_check/model_check.log; exit 1)
	tail -1 $(ECO1)/model_check/model_check.log
