# Extraction of a routed database, for either level
#
# ECO_DB names the routed database and ECO_SPEF the SPEF to write. The session
# writes no database, because extraction drops the router's patches from the
# database in memory.

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "extract: wrote $::env(ECO_SPEF)"
