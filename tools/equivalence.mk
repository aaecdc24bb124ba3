# Equivalence check invocation

# $(EQUIV) NETLIST WORK_DIR, on NUM_CORES threads
EQUIV = bash tools/eqcheck.sh

# $(call EQUIV_OF,DESIGN,STAGES) NETLIST WORK_DIR: the same against another design file, with the synthesis stages
# of one or more folders as hints. A budget of 1500 s: with 600 the search for ECO 2's netlist gave up after 523 s
# (exit 2), and with 1500 it ended EQUIVALENT in 52 s.
EQUIV_OF = EQCHECK_DESIGN="$(1)" EQCHECK_STAGES="$(2)" EQCHECK_WALL=1500 bash tools/eqcheck.sh
