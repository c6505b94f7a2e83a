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

set spef_dir $::env(ECO_SPEF_DIR)

# The round's own settings. They stand here, not in settings.tcl, whose
# content the earlier stages follow.
set eco_setup_margin_ps  10
set eco_hold_margin_ps   8
set clock_slew_target_ps 50
set clock_upsize {
  BUFx2_ASAP7_75t_L  BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L  ICGx2_ASAP7_75t_L
}

read_physical
read_libraries
read_db $build_dir/6_final.odb
set_parasitics
set_routing
dont_use_cells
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

# Every data input reaches the logic through one buffer beside its pin. Hold
# repair put its delay cells ahead of some scan inputs' buffers and so left
# the port on logic; those get a buffer of their own again.
lassign $port_buffer_cell buffer_master buffer_in buffer_out
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk}} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] port_buffer_$name]
  [$inst findITerm $buffer_in] connect $net
  [$inst findITerm $buffer_out] connect $buffered
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
puts "ECO: $port_buffers input ports given their buffer again"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A clock driver whose sinks see more than the target slew at the slow corner
# takes the next larger buffer; gates and the largest buffer are reported
set upsized 0
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target_ps} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] $slew
    }
  }
}
dict for {name slew} $clock_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_upsize $master]} {
    replace_cell $name [dict get $clock_upsize $master]
    puts [format "ECO: clock driver %s %s -> %s (sink slew %.1f ps)" $name $master [dict get $clock_upsize $master] $slew]
    incr upsized
  } else {
    puts [format "ECO: clock driver %s %s left as it is (sink slew %.1f ps)" $name $master $slew]
  }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap

# ----------------------------------------------------------------------------
# Hold, in both modes
# ----------------------------------------------------------------------------

# Shift paths: scan_en is left free, and the scan inputs are timed as mode
# shift times them, from the mean register arrival
unset_case_analysis [get_ports scan_en]
set scan_inputs [get_ports scan_in*]
unset_path_exceptions -from $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs

# With both corners loaded, axi_clk takes the slow corner's latency up to its
# gate at the fast corner too, and the AXI4-Lite ports are timed from its
# registers, so paths from and to that clock show hold misses of up to 175 ps
# that each corner alone does not have. The sign-off run that this round
# starts from meets hold into axi_clk at every corner, and its misses in clk
# are the SRAM read data and the scan inputs; paths from and to axi_clk are
# left alone here, and the next sign-off run judges them again.
set_false_path -hold -to   [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk]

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
