# ============================================================================
# grt.tcl  Global routing and repair on routed estimates
# ============================================================================

source flow/views.tcl
source flow/channels.tcl
source flow/repair.tcl

read_physical
read_libraries
read_db $build_dir/5_0_held.odb
set_parasitics
set_routing
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
dont_use_cells
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Congestion is allowed here so that the database and the map are written;
# detailed routing starts only on a run without overflow
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt
report_to grt_overflow.txt {report_wire_length -net * -summary -global_route}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_to grt_timing_before.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set cells_before [llength [[ord::get_db_block] getInsts]]

# Slew and capacitance with a margin for detailed routing, whose wires are
# longer than the global router's estimate
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
join_channel_groups
legalize
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Setup with a margin for the difference between the global-route estimate
# and the sign-off extraction of the routed layout (run signoff-1 missed by
# 42.7 ps where this stage had met with no margin)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin_ps

# Hold was repaired at both corners in both modes before global routing
global_route -start_incremental
set port_buffers [add_port_buffers]
join_channel_groups
legalize
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt
set cells_after [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology file has no antenna rules, so this finds nothing
# unless it changes
repair_antennas
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

write_db $build_dir/5_1_grt.odb

# The reports are not worth the stage: a failure here is printed
if {[catch {
  estimate_parasitics -global_routing
  report_to grt_timing.txt {
    puts "Cells added by repair after global routing: [expr {$cells_after - $cells_before}]"
    puts "Input ports given their buffer again: $port_buffers"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -digits 1
  }
} message]} {
  puts "Timing reports not written: $message"
}
report_to grt_area.txt {report_design_area}

save_layout_image $build_dir/reports/grt.png

# Congestion map over the layout; a missing heat map is reported, not fatal
if {[catch {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build_dir/reports/grt_congestion.png
} message]} {
  puts "Congestion map not written: $message"
}
