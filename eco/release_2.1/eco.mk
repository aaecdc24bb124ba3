# ECO 2 (release 2.1): the patched sources, built from release 2.0 and the patches in eco/, and the metal-only
# layout made with the spare cells on release 2.0's final database

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_SIGNOFF_OUT ?= build/signoff/worsted_omb_eco2
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_COPIED := rtl sim tb model tests tools design.json
SIGNED_ECO2_src := $(ECO2_PATCHES) eco/design.py $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: eco2-src eco2-bench eco2-synth

$(ECO2)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNED_ECO2_$*) | cmp -s - $@ || sha256sum $(SIGNED_ECO2_$*) > $@

# copy the release sources and apply the patches
eco2-src: $(ECO2)/design.json
$(ECO2)/design.json: $(ECO2)/src.sig
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@.tmp
	mv $@.tmp $@

# testbench runs on the patched sources
eco2-bench: $(ECO2)/design.json
	BENCH_BUILD=$(abspath $(ECO2))/bench bash $(ECO2_SRC)/tests/run_bench.sh

# synthesis of the patched RTL with the release's script: the reference netlist of the equivalence checks
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')
SIGNED_ECO2_synth := $(ECO2)/design.json $(SIGNED_ECO2_src) tools/synth.tcl $(wildcard constraints/*.sdc) \
  $(wildcard flow/platform/*.txt) flow/platform/layer_rc.tcl
$(ECO2)/synth.sig: $(ECO2)/design.json $(PLATFORM)/config.mk

eco2-synth: $(ECO2)/synth.v
$(ECO2)/synth.v: $(ECO2)/synth.sig $(BUILD)/layout.sdc
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth
	$(SYNTH) $(ECO2)/synth $(PLATFORM) $(BUILD)/layout.sdc $(ECO2_RTL) > $(ECO2)/synth.log 2>&1 || \
	  (tail -20 $(ECO2)/synth.log; exit 1)
	grep -A3 '^cells' $(ECO2)/synth/synth_results.txt
	cp $(ECO2)/synth/synth.v $@

# ECO 2 layout, in metal only on release 2.0's final database: map the patch onto spares, edit, route the touched
# nets alone with every other wire held, splice their wiring into the release DEF, and check it
ECO2_LAYOUT = $(ORFS) -j 1 DESIGN_CONFIG=$(abspath flow/config.mk) BUILD_DIR=$(abspath $(ECO2))
ECO2_RESULTS := $(ECO2)/orfs/results/asap7/worsted_omb/base
ECO2_MAP := $(ECO2)/map
ECO2_WORK := $(ECO2)/layout
ECO2_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO2_WINDOW_MARGIN ?= 15
ECO2_PNR_ENV = PLATFORM_DIR=$(abspath $(PLATFORM)) MACRO_LEFS="$(abspath $(MACRO_LEFS))"
SIGNED_ECO2_layout := $(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/scan_chains.txt eco/patch.txt eco/netlist.py \
  eco/map_spares.py eco/edit.tcl eco/route.tcl eco/splice_def.py eco/finish.tcl
$(ECO2)/layout.sig: $(BUILD)/final.def $(BUILD)/final.odb

.PHONY: eco2 eco2-layout eco2-timing
eco2: $(ECO2)/final.def $(ECO2)/final.gds $(ECO2)/timing.rpt
eco2-layout: $(ECO2)/final.odb

$(ECO2)/final.odb: $(ECO2)/layout.sig
	rm -rf $(ECO2_MAP) $(ECO2_WORK)
	mkdir -p $(ECO2_MAP) $(ECO2_WORK)
	python3 eco/map_spares.py --start $(BUILD)/final.def --lef $(ECO2_CELL_LEFS) $(MACRO_LEFS) \
	  --liberty "$(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" --patch eco/patch.txt \
	  --chains $(BUILD)/scan_chains.txt --out $(ECO2_MAP) > $(ECO2)/map.log 2>&1 || (cat $(ECO2)/map.log; exit 1)
	grep -E 'spares,|joins chain|PASS' $(ECO2)/map.log
	IN_DB=$(abspath $(BUILD)/final.odb) EDITS=$(abspath $(ECO2_MAP)/edits.txt) TOUCHED=$(abspath $(ECO2_WORK)/touched.txt) \
	  OUT_DB=$(abspath $(ECO2_WORK)/edited.odb) OUT_DEF=$(abspath $(ECO2_WORK)/edited.def) \
	  $(PNR) eco/edit.tcl > $(ECO2)/edit.log 2>&1 || (tail -20 $(ECO2)/edit.log; exit 1)
	grep '^eco2 edit:' $(ECO2)/edit.log
	$(ECO2_PNR_ENV) IN_DEF=$(abspath $(ECO2_WORK)/edited.def) TOUCHED=$(abspath $(ECO2_WORK)/touched.txt) \
	  WINDOW_MARGIN=$(ECO2_WINDOW_MARGIN) DRC_REPORT=$(abspath $(ECO2_WORK)/route_drc.rpt) OUT_DEF=$(abspath $(ECO2_WORK)/routed.def) \
	  $(PNR) -threads $(NUM_CORES) eco/route.tcl > $(ECO2)/route.log 2>&1 || (tail -20 $(ECO2)/route.log; exit 1)
	grep '^eco2 route:' $(ECO2)/route.log
	python3 eco/splice_def.py --release $(BUILD)/final.def --edited $(ECO2_WORK)/edited.def --routed $(ECO2_WORK)/routed.def \
	  --touched $(ECO2_WORK)/touched.txt --out $(ECO2_WORK)/final.def
	$(ECO2_PNR_ENV) IN_DEF=$(abspath $(ECO2_WORK)/final.def) DRC_REPORT=$(abspath $(ECO2_WORK)/final_drc.rpt) \
	  OUT_DB=$(abspath $(ECO2_WORK)/final.odb) \
	  $(PNR) -threads $(NUM_CORES) eco/finish.tcl > $(ECO2)/finish.log 2>&1 || (tail -20 $(ECO2)/finish.log; exit 1)
	grep '^eco2 finish:' $(ECO2)/finish.log | tail -1
	cp $(ECO2_MAP)/eco_list.txt $(ECO2_MAP)/scan_chains.txt $(ECO2)/
	cp $(BUILD)/lane_region.txt $(ECO2)/lane_region.txt
	cp $(ECO2_WORK)/final.def $(ECO2)/final.def
	cp $(ECO2_WORK)/final.odb $@

$(ECO2)/final.def $(ECO2)/scan_chains.txt $(ECO2)/eco_list.txt: $(ECO2)/final.odb

# every scene timed on the flow's extraction with the release's report step; sign-off decides
eco2-timing: $(ECO2)/timing.rpt
$(ECO2)/timing.rpt: $(ECO2)/final.odb flow/eco.tcl $(MODE_SDC)
	rm -rf $(ECO2)/report
	mkdir -p $(ECO2)/report
	ECO_STEP=report IN_DB=$(abspath $(ECO2)/final.odb) OUT_DB= ECO_DIR=$(abspath $(ECO2)/report) SDC_DIR=$(abspath $(BUILD)) \
	  $(ECO2_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco2_report > $(ECO2)/report.log 2>&1
	@grep -E '^eco: (after|worst)' $(ECO2)/report.log
	@grep -q '^eco: PASS' $(ECO2)/report.log || (tail -20 $(ECO2)/report.log; exit 1)
	cp $(ECO2)/report/eco_timing.rpt $@

# GDS: the flow's merge of the spliced DEF; no fill or report step runs on the ECO
$(ECO2)/final.gds: $(ECO2)/final.odb
	mkdir -p $(ECO2_RESULTS) $(ECO2)/orfs/logs/asap7/worsted_omb/base
	rm -f $(ECO2_RESULTS)/6_*
	cp $(ECO2)/final.def $(ECO2_RESULTS)/6_final.def
	$(ECO2_LAYOUT) do-gds > $(ECO2)/gds.log 2>&1 || (tail -20 $(ECO2)/gds.log; exit 1)
	cp $(ECO2_RESULTS)/6_final.gds $@

# hand-off views of release 2.1, written as the release's are; the abstract's supply pins are cut to the bump
# straps, and the abstract must equal release 2.0's
ECO2_VIEWS := $(ECO2)/views
ECO2_VIEW = PLATFORM_DIR=$(abspath $(PLATFORM)) FLOW_DIR=$(abspath flow) IN_DB=$(ECO2)/final.odb $(PNR) flow/write_view.tcl
ECO2_VIEW_FILES := $(addprefix $(ECO2_VIEWS)/worsted_omb, .gds .lef _ss.lib _tt.lib _ff.lib .v _max.spef _min.spef \
  _func.sdc _capture.sdc _shift.sdc)
ECO2_COMMITTED := views/release_2.1

.PHONY: eco2-views eco2-views-commit eco2-model-check
eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_VIEWS)/worsted_omb.gds: $(ECO2)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/worsted_omb_grid.lef: $(ECO2)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lef OUT=$@ $(ECO2_VIEW) > $(ECO2)/view_lef.log 2>&1 || (tail -20 $(ECO2)/view_lef.log; exit 1)

$(ECO2_VIEWS)/worsted_omb.lef: $(ECO2_VIEWS)/worsted_omb_grid.lef flow/lef_supply_pins.py $(POWER_SOURCES) scripts/check_lef.py
	python3 flow/lef_supply_pins.py --lef $< --power $(POWER_SOURCES) --out $@.tmp
	python3 scripts/check_lef.py --original $< --reduced $@.tmp --power $(POWER_SOURCES) \
	  > $(ECO2)/check_lef.log 2>&1 || (cat $(ECO2)/check_lef.log; exit 1)
	tail -2 $(ECO2)/check_lef.log
	cmp $@.tmp views/worsted_omb.lef || (echo "eco2: the abstract differs from release 2.0's"; exit 1)
	mv $@.tmp $@

$(ECO2_VIEWS)/worsted_omb.v: $(ECO2)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=netlist OUT=$@ $(ECO2_VIEW) > $(ECO2)/view_netlist.log 2>&1 || (tail -20 $(ECO2)/view_netlist.log; exit 1)

$(ECO2_VIEWS)/worsted_omb_%.lib: $(ECO2)/final.odb $(BUILD)/model.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=lib CORNER=$(CORNER_$*) SDC=$(BUILD)/model.sdc OUT=$@ $(ECO2_VIEW) > $(ECO2)/view_lib_$*.log 2>&1 || \
	  (tail -20 $(ECO2)/view_lib_$*.log; exit 1)

$(ECO2_VIEWS)/worsted_omb_%.spef: $(ECO2)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=spef CORNER=$(CORNER_$*) OUT=$@ $(ECO2_VIEW) > $(ECO2)/view_spef_$*.log 2>&1 || \
	  (tail -20 $(ECO2)/view_spef_$*.log; exit 1)

$(ECO2_VIEWS)/worsted_omb_%.sdc: $(ECO2)/final.odb $(BUILD)/%_mode.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=sdc SDC=$(BUILD)/$*_mode.sdc OUT=$@ $(ECO2_VIEW) > $(ECO2)/view_sdc_$*.log 2>&1 || \
	  (tail -20 $(ECO2)/view_sdc_$*.log; exit 1)

eco2-views-commit: $(addprefix $(ECO2_VIEWS)/worsted_omb, .lef _ss.lib _tt.lib _ff.lib)
	@mkdir -p $(ECO2_COMMITTED)
	cp $^ $(ECO2_COMMITTED)/

# Liberty timing of release 2.1 against flat timing of the ECO layout
eco2-model-check: $(BUILD)/model.sdc $(addprefix $(ECO2_VIEWS)/worsted_omb, _ss.lib _ff.lib)
	@mkdir -p $(ECO2)/model_check
	MODEL_CHECK_DESIGN=$(abspath $(ECO2)/final.odb) MODEL_CHECK_SDC=$(abspath $(BUILD)/model.sdc) \
	  MODEL_CHECK_VIEWS=$(abspath $(ECO2_VIEWS)) MODEL_CHECK_DIR=$(abspath $(ECO2)/model_check) PLATFORM_DIR=$(abspath $(PLATFORM)) \
	  $(PNR) scripts/model_check.tcl > $(ECO2)/model_check/model_check.log 2>&1 || \
	  (tail -20 $(ECO2)/model_check/model_check.log; exit 1)
	tail -1 $(ECO2)/model_check/model_check.log

# the floorplan and scan check must fail on release 2.1 with the new chain hop cut
.PHONY: eco2-cut-hop
eco2-cut-hop: $(ECO2)/final.def
	python3 tests/floorplan/cut_hop.py --def $(ECO2)/final.def --chains $(ECO2)/scan_chains.txt \
	  --spares-used $(ECO2)/eco_list.txt --lane-region $(ECO2)/lane_region.txt --out $(ECO2)/cut_hop

# the layers whose shapes differ from release 2.0's GDS: the masks of the metal revision. The base layers up to
# M1 (well, fin, gate, dummy, gate cut, active, implants, local interconnect, V0, M1 and their pin layers), V8, M8
# and M9 must not change.
ECO2_FROZEN_LAYERS := 1/0 1/251 2/0 7/0 7/251 8/0 10/0 11/0 12/0 13/0 16/0 16/251 17/0 17/251 18/0 18/251 19/0 19/251   80/0 80/251 85/0 90/0 90/251
.PHONY: eco2-masks
eco2-masks: $(ECO2)/masks.txt
$(ECO2)/masks.txt: $(BUILD)/final.gds $(ECO2)/final.gds eco/gds_diff.py
	$(FLOORPLAN_PYTHON) eco/gds_diff.py --before $(BUILD)/final.gds --after $(ECO2)/final.gds \
	  --names $(PLATFORM)/KLayout/asap7.lyp --frozen $(ECO2_FROZEN_LAYERS) > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	tail -1 $@

# slack at the ends that the ECO touches, before (release 2.0) and after (release 2.1), in every mode: setup at
# SS and hold at FF on each layout's own extracted views
ECO2_ENDS := u_ahb.hrdata[0]$$_SDFFE_PP0P_/D u_ahb.hrdata[1]$$_SDFFE_PP0P_/D u_ahb.hrdata[2]$$_SDFFE_PP0P_/D \
  spare_6_flop/D spare_6_flop/SI u_ahb.snap_toggle$$_DFFE_PP_/SI
.PHONY: eco2-ends
eco2-ends: $(ECO2)/ends.txt
$(ECO2)/ends.txt: $(BUILD)/final.odb $(ECO2)/final.odb $(VIEWS)/worsted_omb_max.spef $(VIEWS)/worsted_omb_min.spef \
  $(ECO2_VIEWS)/worsted_omb_max.spef $(ECO2_VIEWS)/worsted_omb_min.spef eco/ahb_timing.tcl $(MODE_SDC)
	rm -rf $(ECO2)/ends
	mkdir -p $(ECO2)/ends
	@for release in 2.0 2.1; do \
	  if [ $$release = 2.0 ]; then db=$(BUILD)/final.odb; views=$(VIEWS); else db=$(ECO2)/final.odb; views=$(ECO2_VIEWS); fi; \
	  for mode in func shift capture; do for corner in SS FF; do \
	    spef=$$views/worsted_omb_$$( [ $$corner = SS ] && echo max || echo min ).spef; \
	    out=$(ECO2)/ends/$${release}_$${mode}_$$corner; \
	    FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM) CORNER=$$corner MODE=$$mode IN_DB=$$db SDC=$(BUILD)/$${mode}_mode.sdc \
	      SPEF=$$spef OUT=$$out.txt ENDPOINTS='$(ECO2_ENDS)' $(PNR) eco/ahb_timing.tcl > $$out.log 2>&1 || \
	      { tail -5 $$out.log; exit 1; }; \
	    sed "s/^/$$release /" $$out.txt >> $@.tmp; \
	  done; done; \
	done
	mv $@.tmp $@
	grep -E 'worst|spare_6_flop|hrdata\[2\]' $@ | grep '^2.1'
