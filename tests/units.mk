# Unit benches of the stream ports and the moment-bank window

UNIT_BENCHES := stream_ports moment_window

.PHONY: units units-netlist units-broken

# run each bench on the RTL
units:
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if bash tests/$$bench/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "units: $$passed passed, $$failed failed"; test $$failed -eq 0

# run each bench on a gate-level netlist, scan_en and test_mode held at 0
units-netlist:
	@if [ -z "$(NETLIST)" ]; then echo "units-netlist: give NETLIST=<gate-level netlist>"; exit 1; fi
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if bash tests/$$bench/run.sh --netlist $(NETLIST); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "units-netlist: $$passed passed, $$failed failed"; test $$failed -eq 0

# run each bench on its broken copies of the RTL, where it must fail
units-broken:
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if bash tests/$$bench/break.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "units-broken: $$passed passed, $$failed failed"; test $$failed -eq 0
