source flow/settings.tcl
set_thread_count $threads

# A session of its own, since extraction drops the router's patches from the
# database in memory.
read_db $::env(EXTRACT_DB)
read_missing_lefs $place_vts
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
