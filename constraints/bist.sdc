# fundao_qm at-speed memory BIST mode (ps, fF)

# BIST runs on the functional clocks with the functional budgets, and its
# collar selects are ordinary registers, so this mode reads the functional
# constraints unchanged.
source [file join [file dirname [info script]] func.sdc]
