# The equivalence checker's SAT solver, for the proofs of the ECO's netlist patch:
# SOLVER CNF PROOF exits 20 when the formula has no solution and 10 when it has one.
# Kept apart from tools.mk, whose content every layout stage of release 1.0 depends on.
sat_solver = eqcheck sat

# Lines of the simulator's log that eco/unit_benches.py reads: an error begins with
# SIM_ERROR_PREFIX, and for a failed assertion the next line names it after SIM_SCOPE_LABEL.
SIM_ERROR_PREFIX := ERROR:
SIM_SCOPE_LABEL := Scope:
