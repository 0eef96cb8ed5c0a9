# Extraction of a routed database with the patched rules

source [file join [file dirname [info script]] eco_load.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(IDE_RX_ECO_SPEF)
