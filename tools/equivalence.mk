# Equivalence check invocation

# $(EQUIV) NETLIST WORK_DIR, on NUM_CORES threads
EQUIV = bash tools/eqcheck.sh
