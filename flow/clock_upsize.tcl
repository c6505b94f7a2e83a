# ============================================================================
# clock_upsize.tcl  Clock driver upsizing ahead of global routing
# ============================================================================

source flow/views.tcl
source flow/channels.tcl
source flow/repair.tcl

read_physical
read_libraries
read_db $build_dir/4_cts.odb
set_parasitics
set_routing
dont_use_cells
set ::clock_tree_built 1
read_sdc $flow_sdc

# A session of its own: after a cell swap, the estimator refuses global-route
# parasitics in the same session (EST-0104)
estimate_parasitics -placement
set upsized [upsize_clock_drivers $clock_slew_target_ps]
join_channel_groups
legalize
check_placement -verbose

report_to grt_clock_upsize.txt {
  puts "Clock drivers upsized: $upsized"
}
write_db $build_dir/5_0_clock.odb
