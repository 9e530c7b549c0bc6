# Memory BIST mode
# March C- runs at speed on the functional clocks through the SRAMs' BIST
# ports, so the mode takes the functional constraints unchanged.
source [file join [file dirname [file normalize [info script]]] func.sdc]
