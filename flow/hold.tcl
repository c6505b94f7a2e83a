# ============================================================================
# hold.tcl  Hold repair in one mode at one corner
# ============================================================================

source flow/views.tcl
source flow/channels.tcl

set hold_input  $::env(HOLD_INPUT)
set hold_output $::env(HOLD_OUTPUT)
set hold_mode   [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set hold_margin [set [expr {[info exists ::env(HOLD_MARGIN_VAR)] ? $::env(HOLD_MARGIN_VAR) : "hold_margin_ps"}]]

# One corner, as sign-off times it, so that a generated clock takes this
# corner's latency up to its gate
read_physical
define_corners $hold_corner
foreach lib [set ${hold_corner}_libs] {
  read_liberty -corner $hold_corner $lib
}
read_db $build_dir/$hold_input
set_parasitics
set_routing
dont_use_cells

# scan_en is left free in both modes. In mode func the shift paths then get
# hold repair too. In mode shift a clock gate whose test enable is held at 1
# passes no edge here, so the registers behind the gates would go untimed,
# while sign-off times them; the shift constraints then leave scan_en free
# themselves, before they measure the mean clock arrival that the port
# budgets count from, which is measured on this session's parasitics.
#
# After global routing (HOLD_PARASITICS=global_route), the sessions time
# the guides that the input carries, not the placement estimate: in route-6
# the hold misses of signoff-7 on the scan inputs of u_xbar.queue_data
# (-8.5 ps at FF) read -11.8 ps on the global route of 5_1_grt and more
# than the 20 ps margin on the placement estimate, since the clock leaf of
# the capturing gate (clkbuf_leaf_3 of u_engine_gate's first copy, 31 fF)
# came out longer routed than estimated. New hold buffers are routed
# incrementally, and the final global-route step routes every net again.
set hold_parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "placement"}]
proc hold_estimate {} {
  global hold_parasitics
  if {$hold_parasitics eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$hold_parasitics eq "global_route"} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
hold_estimate
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc [expr {$hold_mode eq "shift" ? $shift_sdc : $flow_sdc}]
if {$hold_mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

set cells_before [llength [[ord::get_db_block] getInsts]]
report_to hold_before_[file rootname $hold_output].txt {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
if {$hold_parasitics eq "global_route"} {
  global_route -start_incremental
}
# On the guides the sessions keep the setup margin of the repair on the
# global route, and at the slow corner its own hold margin (the settings,
# Routing section, give the measured losses behind both)
if {$hold_parasitics eq "global_route"} {
  if {$hold_corner eq "slow"} {
    set hold_margin $grt_hold_margin_slow_ps
  }
  set hold_setup_margin $grt_setup_margin_ps
} else {
  set hold_setup_margin 0
}
puts "Hold margin $hold_margin ps, setup margin $hold_setup_margin ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
set cells_after [llength [[ord::get_db_block] getInsts]]
join_channel_groups
legalize
if {$hold_parasitics eq "global_route"} {
  global_route -end_incremental
}
check_placement -verbose
hold_estimate

# In mode func at the slow corner on the guides, setup is repaired once more
# after the hold buffers are routed. In a probe of this session on route-9's
# 5_1_final, the incremental route took u_xbar.hist_return_digit[7] from
# +32.0 ps to +22.9 ps on the guides, with no hold buffer on its path: the
# wire of a 32-load net to one of its sinks came out 10 ps slower. Hold
# buffers stay (no buffer removal), and the session at the fast corner in
# mode func follows this one.
set setup_cells 0
if {$hold_parasitics eq "global_route" && $hold_mode eq "func" && $hold_corner eq "slow"} {
  set cells_before_setup [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin_ps -skip_buffer_removal
  join_channel_groups
  legalize
  global_route -end_incremental
  check_placement -verbose
  hold_estimate
  set setup_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_setup}]
}

report_to hold_[file rootname $hold_output].txt {
  puts "Hold buffers added: [expr {$cells_after - $cells_before}]"
  puts "Cells added by the setup repair: $setup_cells"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1
}

write_db $build_dir/$hold_output
save_layout_image $build_dir/reports/[file rootname $hold_output].png
