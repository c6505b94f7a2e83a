# ============================================================================
# repair_placed.tcl  Clock drivers and hold ahead of global routing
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

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------

# Before global routing: after a cell swap, the estimator refuses
# global-route parasitics in the same session (EST-0104)
estimate_parasitics -placement
set upsized [upsize_clock_drivers $clock_slew_target_ps]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Both corners and both modes. The SRAM read data misses hold at the slow
# corner (typical-only SRAM views), and the scan inputs are timed only in mode
# shift; the tree's hold repair saw the fast corner alone. Hold repair after
# global routing reroutes every touched net incrementally and ran for more
# than 20 minutes without finishing its first pass, so it is done here.
time_hold_in_both_modes
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $hold_buffer_percent
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

join_channel_groups
legalize
check_placement -verbose

estimate_parasitics -placement
report_to grt_placed_repair.txt {
  puts "Clock drivers upsized: $upsized"
  puts "Hold buffers added: $hold_buffers"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
write_db $build_dir/5_0_repaired.odb
