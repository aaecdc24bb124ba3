# Equivalence check invocation

# $(EQUIV) NETLIST WORK_DIR, on NUM_CORES threads
EQUIV = bash tools/eqcheck.sh

# $(call EQUIV_OF,DESIGN,STAGES) NETLIST WORK_DIR: the same against another design file and its synthesis stages
EQUIV_OF = EQCHECK_DESIGN=$(1) EQCHECK_STAGES=$(2) bash tools/eqcheck.sh
