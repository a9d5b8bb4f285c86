# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
set threads [ord::thread_count]

read_checkpoint $::env(ECO_ODB) slow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
