# Continuous integration

CI_DIR := build/ci
CI_BUILD := build/worsted_omb
CI_RESULTS := $(CI_BUILD)/orfs/results/asap7/worsted_omb/base
CI_REPORTS := $(CI_BUILD)/orfs/reports/asap7/worsted_omb/base
CI_CORES ?= 4

# Last stage that CI builds and gates. Each stage names its database (in the flow's results folder),
# its timing report and, once routed, the router's DRC report.
CI_STAGE ?= final
CI_DB_place := 3_place
CI_TIMING_place := $(CI_BUILD)/placed_timing.rpt
CI_DB_grt := 5_1_grt
CI_TIMING_grt := $(CI_BUILD)/grt_timing.rpt
CI_DB_route := 5_route
CI_TIMING_route := $(CI_BUILD)/grt_timing.rpt
CI_DRC_route := $(CI_REPORTS)/5_route_drc.rpt
CI_DB_final := 6_final
CI_TIMING_final := $(CI_BUILD)/final_timing.rpt
CI_DRC_final := $(CI_REPORTS)/5_route_drc.rpt
CI_DEF_place := $(CI_BUILD)/placed.def
CI_DEF_grt := $(CI_BUILD)/grt.def
CI_DEF_route := $(CI_BUILD)/routed.def
CI_DEF_final := $(CI_BUILD)/final.def
CI_NETLIST := $(CI_DIR)/$(CI_STAGE).v

# The testbench runs in sign-off's bench check of the front step (every run of design.json), so ci-bench, which
# runs the same runs again through the bench script, is left out of the list and stays for use by hand.
CI_STEPS := model eigen xprop cdc proof lanes split-zero gates units units-broken front flow floorplan early equivalence units-netlist gate

include tools/equivalence.mk

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step even after a failure, so that one run shows all that is broken. The steps run in four chains side
# by side: the layout and what reads it, the front sign-off, the proofs and lane check, and the short benches. Each
# step's output goes to its own log, printed in step order once every chain has ended.
CI_CHAINS := flow,floorplan,early,equivalence,units-netlist,gate front proof,lanes,split-zero,gates model,eigen,xprop,cdc,units,units-broken

ci:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/steps.txt $(CI_DIR)/logs/*.not_run
	@start=$$(date +%s); \
	for chain in $(CI_CHAINS); do \
	  ( for step in $$(echo $$chain | tr , ' '); do \
	      echo "ci: --- $$step started"; \
	      begin=$$(date +%s); \
	      if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/logs/step_$$step.out 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	      if [ -f $(CI_DIR)/logs/$$step.not_run ]; then verdict="not run"; fi; \
	      seconds=$$(( $$(date +%s) - begin )); \
	      echo "ci: $$step: $$verdict in $$seconds s"; \
	      echo "$$step|$$verdict|$$seconds" >> $(CI_DIR)/steps.txt; \
	    done ) & \
	done; \
	wait; \
	echo $$(( $$(date +%s) - start )) > $(CI_DIR)/wall.txt
	@for step in $(CI_STEPS); do \
	  echo "ci: --- output of $$step"; \
	  if [ -f $(CI_DIR)/logs/step_$$step.out ]; then cat $(CI_DIR)/logs/step_$$step.out; else echo "ci: $$step did not run"; fi; \
	done
	@echo "ci: --- summary"
	@for step in $(CI_STEPS); do \
	  grep -q "^$$step|" $(CI_DIR)/steps.txt || echo "$$step|not run|0" >> $(CI_DIR)/steps.txt; \
	done
	@awk -F'|' -v wall=$$(cat $(CI_DIR)/wall.txt) '{ printf "  %-14s %-8s %6d s\n", $$1, $$2, $$3; total += $$3 } \
	  $$2 == "pass" { passed++ } $$2 == "FAIL" { failed++ } $$2 == "not run" { missing++ } \
	  END { printf "  %-14s %-8s %6d s\n", "steps", "", total; printf "  %-14s %-8s %6d s\n", "wall", "", wall; \
	  if (missing) printf "%d not run\n", missing; \
	  printf "%d passed, %d failed\n", passed, failed; exit (failed > 0 || missing > 0) }' $(CI_DIR)/steps.txt

ci-model:
	python3 -m pytest -q model

ci-eigen:
	bash tests/eigen/run.sh

ci-xprop:
	bash tests/xprop/run.sh

ci-cdc:
	bash tests/cdc/run.sh

ci-lanes:
	bash tests/lanes/run.sh

ci-split-zero:
	bash tests/split_zero/run.sh

# clock gate checks: the AHB port trace against release 4.0, the broken copies of the gate enables, each of which
# must fail, and the test enables held low outside shift
CI_GATE_CHECKS := ports ptr_gate_no_maintenance read_late control_no_reset gates_closed

# A check that fails stays a failure in the log; the step passes over it only where signoff/pending lists it.
ci-gates:
	@status=0; for check in $(CI_GATE_CHECKS); do \
	  if bash tests/gates/$$check.sh; then echo "ci: gates: $$check passed"; \
	  elif grep -q "^gates_$$check " signoff/pending; then echo "ci: gates: $$check FAILED, a miss listed in signoff/pending"; \
	  else echo "ci: gates: $$check FAILED"; status=1; fi; \
	done; exit $$status

# A proof that fails stays a failure in the log; the step passes over it only where signoff/pending lists it.
ci-proof:
	@status=0; for proof in prove_mac prove_split_zero forward_port; do \
	  if bash tests/mutants/$$proof.sh; then echo "ci: $$proof passed"; \
	  elif grep -q "^$$proof " signoff/pending; then echo "ci: $$proof FAILED, a miss listed in signoff/pending"; \
	  else echo "ci: $$proof FAILED"; status=1; fi; \
	done; exit $$status

# Sign-off's front checks must end PARTIAL, or OPEN where signoff/pending lists the misses.
ci-front:
	@mkdir -p $(CI_DIR)/logs
	signoff run signoff/worsted_omb.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/signoff_front \
	  > $(CI_DIR)/logs/front.log 2>&1 || (tail -40 $(CI_DIR)/logs/front.log; exit 1)
	tail -20 $(CI_DIR)/logs/front.log
	@tail -1 $(CI_DIR)/logs/front.log | grep -qE '^SIGNOFF (PARTIAL|OPEN)' || (echo "ci: the verdict is not PARTIAL or OPEN"; exit 1)
	@if grep -qE '^N/A +lock' $(CI_DIR)/logs/front.log; then echo "ci: the lock check did not apply, so the locked limits were not compared"; exit 1; fi

ci-bench:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/logs/bench.not_run
	@if [ -f tests/run_bench.sh ]; then \
	  bash tests/run_bench.sh; \
	else \
	  echo "ci: tests/run_bench.sh does not exist"; \
	  touch $(CI_DIR)/logs/bench.not_run; \
	fi

# The placed DEF feeds the early sign-off, whatever the last stage.
ci-flow:
	$(MAKE) --no-print-directory place $(CI_STAGE) NUM_CORES=$(CI_CORES)

ci-floorplan:
	python3 scripts/check_floorplan.py --def $(CI_DEF_$(CI_STAGE)) --lane-region $(CI_BUILD)/lane_region.txt

ci-early:
	@mkdir -p $(CI_DIR)/logs
	signoff run signoff/worsted_omb.toml --early $(CI_BUILD)/placed.def -j $(CI_CORES) --out $(CI_DIR)/signoff_early \
	  > $(CI_DIR)/logs/early.log 2>&1 || (tail -40 $(CI_DIR)/logs/early.log; exit 1)
	tail -20 $(CI_DIR)/logs/early.log
	@tail -1 $(CI_DIR)/logs/early.log | grep -qE '^SIGNOFF PARTIAL' || (echo "ci: the verdict is not PARTIAL"; exit 1)

# netlist of the last stage, without taps, fillers and decaps
$(CI_NETLIST): FORCE
	@mkdir -p $(@D)
	IN_DB=$(CI_RESULTS)/$(CI_DB_$(CI_STAGE)).odb OUT_NETLIST=$@ $(PNR) scripts/write_netlist.tcl \
	  > $(CI_DIR)/logs/netlist.log 2>&1 || (tail -20 $(CI_DIR)/logs/netlist.log; exit 1)

ci-equivalence: $(CI_NETLIST)
	NUM_CORES=$(CI_CORES) $(EQUIV) $(CI_NETLIST) $(CI_DIR)/equivalence

ci-gate:
	@mkdir -p $(CI_DIR)/logs
	$(LAYOUT) run RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) LOG_DIR=$(abspath $(CI_DIR)/logs) \
	  RUN_LOG_NAME_STEM=flow_checks CHECK_DB=$(CI_DB_$(CI_STAGE)).odb CHECK_SDC=$(CI_DB_$(CI_STAGE)).sdc \
	  CHECK_REPORT=$(abspath $(CI_DIR)/$(CI_STAGE)_checks.rpt) > /dev/null 2>&1 || \
	  (tail -20 $(CI_DIR)/logs/flow_checks.log; exit 1)
	python3 scripts/ci_gate.py --timing $(CI_TIMING_$(CI_STAGE)) --checks $(CI_DIR)/$(CI_STAGE)_checks.rpt \
	  $(if $(CI_DRC_$(CI_STAGE)),--drc $(CI_DRC_$(CI_STAGE)))

# unit benches of the stream ports and the moment-bank window: on the RTL, on broken copies (each must fail) and
# on the netlist of the last stage
ci-units:
	$(MAKE) --no-print-directory units

ci-units-broken:
	$(MAKE) --no-print-directory units-broken

ci-units-netlist: $(CI_NETLIST)
	$(MAKE) --no-print-directory units-netlist NETLIST=$(CI_NETLIST)
