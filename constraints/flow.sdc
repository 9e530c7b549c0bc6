# Constraints for the place and route flow: the functional mode with scan_en free
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Scan enable
# Left free so that the flow repairs hold on the shift paths that scan
# insertion adds. Sign-off holds it in every mode.
unset_case_analysis [get_ports scan_en]
