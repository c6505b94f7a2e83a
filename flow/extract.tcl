# ============================================================================
# extract.tcl  Parasitics of a routed layout for the flow's own timing
# ============================================================================
#
# OpenRCX with the platform's extraction rules, in a session that writes no
# database (extraction drops the router's patches from the one it reads).
# The clock ECO's selection times the layout on this file; sign-off makes
# its own extraction.
#   EXTRACT_INPUT   routed layout (name in the build folder)
#   EXTRACT_SPEF    the file to write

source flow/views.tcl

read_db $build_dir/$::env(EXTRACT_INPUT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
