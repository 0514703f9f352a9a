# Memory BIST mode

# Run BIST on the functional clocks, with scan off and the same port budgets as the functional mode
source [file join [file dirname [info script]] func.sdc]
