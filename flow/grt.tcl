# ============================================================================
# grt.tcl  Global routing and repair on routed estimates
# ============================================================================

# Two steps, GRT_STEP:
#   repair  global routing of 5_0_held, repair of slew, capacitance and
#           setup on its parasitics, written as 5_1_repaired
#   final   global routing of the hold sessions' result (GRT_INPUT), the
#           clock leaves routed round a macro split, the same repairs on
#           this route, reports, 5_1_final
# Between them, and after the final step, the Makefile repairs hold again in
# each mode at each corner alone on the guides (the last sessions write
# 5_1_grt): in route-3 the AXI4-Lite inputs of mode shift left the hold
# sessions at +19.9 ps or more and missed by 13.2 ps at FF at sign-off,
# after this stage's setup repair had resized 928 cells.

source flow/views.tcl
source flow/channels.tcl
source flow/clock_taps.tcl
source flow/repair.tcl

set grt_step  $::env(GRT_STEP)
set grt_input [expr {$grt_step eq "repair" ? "5_0_held.odb" : $::env(GRT_INPUT)}]

read_physical
read_libraries
read_db $build_dir/$grt_input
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
  -congestion_report_file $build_dir/reports/grt_congestion_$grt_step.rpt
report_to grt_overflow_$grt_step.txt {report_wire_length -net * -summary -global_route}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance, setup, port buffers and slew again on the global
# route of this session, each change routed incrementally, so that the
# guides that detailed routing follows are those that were repaired. In
# route-4 a second global route of the repaired and held layout, without
# repair, read -163.3 ps of setup and 29 slew misses up to 651 ps at SS,
# on nets that it had routed apart from the first route's corridors.
# Returns the cells added and the port buffers given again.
proc repair_on_global_route {tag} {
  global build_dir grt_slew_margin grt_cap_margin grt_setup_margin_ps
  set cells_before [llength [[ord::get_db_block] getInsts]]

  # Slew and capacitance with a margin for detailed routing, whose wires are
  # longer than the global router's estimate
  estimate_parasitics -global_routing
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  global_route -start_incremental
  join_channel_groups
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design_$tag.rpt

  # Setup with a margin for the difference between the global-route estimate
  # and the sign-off extraction of the routed layout (run signoff-1 missed by
  # 42.7 ps where this stage had met with no margin)
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $grt_setup_margin_ps

  # Slew once more: in route-3, 9 of the 15 pins over the limit at sign-off
  # were already over at the end of this stage, after the setup repair and
  # its legalization
  global_route -start_incremental
  set port_buffers [add_port_buffers]
  join_channel_groups
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing_$tag.rpt
  estimate_parasitics -global_routing
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  global_route -start_incremental
  join_channel_groups
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_slew_$tag.rpt
  check_placement -verbose
  return [list [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $port_buffers]
}

if {$grt_step eq "repair"} {
  estimate_parasitics -global_routing
  report_to grt_timing_before.txt {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
  lassign [repair_on_global_route repair] cells_added port_buffers

  estimate_parasitics -global_routing
  report_to grt_repair.txt {
    puts "Cells added by repair after global routing: $cells_added"
    puts "Input ports given their buffer again: $port_buffers"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  write_db $build_dir/5_1_repaired.odb
  exit
}

# ----------------------------------------------------------------------------
# Clock leaves routed round a macro
# ----------------------------------------------------------------------------

# A leaf whose guides run past twice its pins' half-perimeter and 40 um
# more, with sinks past a macro as its driver sees them, gets a copy of its
# driver for those sinks, and is routed again. A detour without such sinks
# is listed and left.
set cells_before [llength [[ord::get_db_block] getInsts]]
report_to grt_clock_detours.txt {
  for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    set split [split_detoured_leaves 1 $clock_macro_margin_um "GRT round $round"]
    if {$split} {
      join_channel_groups
      legalize
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_detours.rpt
    if {!$split} break
  }
}
set cells_after [llength [[ord::get_db_block] getInsts]]
estimate_parasitics -global_routing
report_to grt_timing_routed.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
lassign [repair_on_global_route final] cells_added port_buffers
report_to grt_clock_detours_final.txt {
  split_detoured_leaves 1 $clock_macro_margin_um "GRT as routed" 0
}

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

write_db $build_dir/5_1_final.odb

# The reports are not worth the stage: a failure here is printed
if {[catch {
  estimate_parasitics -global_routing
  report_to grt_timing.txt {
    puts "Clock buffers added for detoured leaves: [expr {$cells_after - $cells_before}]"
    puts "Cells added by repair after the final global route: $cells_added"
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
