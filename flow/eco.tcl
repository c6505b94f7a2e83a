# ============================================================================
# eco.tcl  Timing and electrical closure on the routed database
# ============================================================================
#
# One round on 6_final.odb with the sign-off parasitics of that database
# (the signoff command's extraction at the slow and fast corners, written by
# make into ECO_SPEF_DIR). Unchanged cells keep their places and wires; new
# and resized cells are legalised around them, and only the nets whose pins
# changed or moved are routed again. Detailed routing and fill follow in
# eco_route.tcl, from the database that this script writes.

source flow/views.tcl
source flow/channels.tcl
source flow/repair.tcl

set spef_dir $::env(ECO_SPEF_DIR)

# The round's own settings. They stand here, not in settings.tcl, whose
# content the earlier stages follow.
set eco_setup_margin_ps  10
set eco_hold_margin_ps   8
set clock_slew_target_ps 50

read_physical
read_libraries
read_db $build_dir/6_final.odb
set_parasitics
set_routing
dont_use_cells
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_sdc $flow_sdc

# The extraction names hierarchy with its own divider
foreach {corner file} {slow SS fast FF} {
  set spef $spef_dir/$file.spef
  if {![file exists $spef]} {
    error "no sign-off parasitics at $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set block [ord::get_db_block]

proc report_state {name} {
  report_to eco_$name.txt {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach corner {slow fast} {
      puts "Corner $corner"
      report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
      report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
    }
    report_check_types -max_slew -max_capacitance -violators
  }
}

# Each net's pins with their cells' masters and places, to find afterwards
# the nets that the round touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_state before
set signatures_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffers [add_port_buffers]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

set upsized [upsize_clock_drivers $clock_slew_target_ps]

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap

# ----------------------------------------------------------------------------
# Hold, in both modes
# ----------------------------------------------------------------------------

time_hold_in_both_modes
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

join_channel_groups
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "ECO: $moved new or resized cells to legalise"
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set signatures_after [net_signatures]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
write_db $build_dir/6_eco_1_grt.odb

report_to eco_summary.txt {
  puts "Input ports given their buffer again: $port_buffers"
  puts "Clock drivers upsized: $upsized"
  puts "New or resized cells: $moved"
  puts "Nets routed again: $rerouted"
}
