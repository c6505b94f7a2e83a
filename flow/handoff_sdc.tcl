# ============================================================================
# handoff_sdc.tcl  Constraints of one mode as written out
# ============================================================================

source flow/views.tcl
source flow/handoff_libraries.tcl

set mode       $::env(HANDOFF_MODE)
set spef_dir   $::env(HANDOFF_SPEF_DIR)
set handoff_db $build_dir/6_final.odb
if {[info exists ::env(HANDOFF_DB)]} {
  set handoff_db $::env(HANDOFF_DB)
}
set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $views_dir

define_corners slow fast
foreach library [corner_libraries SS $work_dir/liberty_sdc_$mode] {
  read_liberty -corner slow $library
}
foreach library [corner_libraries FF $work_dir/liberty_sdc_$mode] {
  read_liberty -corner fast $library
}
read_db $handoff_db
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# The port budgets count from the register nearest the mean clock arrival at
# both corners. Written out, they name that register as their reference
# pin, so the file no longer needs the sign-off helper that chose it.
set ::clock_tree_built 1
read_sdc constraints/mrp_$mode.sdc
write_sdc -no_timestamp $views_dir/mrp_$mode.sdc
