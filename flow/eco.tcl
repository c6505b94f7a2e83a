# ============================================================================
# eco.tcl  One session of the ECO round on the routed database
# ============================================================================
#
# The round works on 6_final.odb with the sign-off parasitics of that
# database (the signoff command's extraction, written by make into
# ECO_SPEF_DIR), one corner and one mode a session, as sign-off times them:
# with several corners loaded, the generated AXI4-Lite clock takes the slow
# corner's latency up to its gate at the fast corner too.
#
#   ECO_STEP=fix   mode func, slow corner: clock leaves whose route detours
#                  round a macro, port registers left late by a split leaf,
#                  slew and capacitance, then setup
#   ECO_STEP=hold  hold in ECO_MODE at ECO_CORNER, scan_en left free
#
# Unchanged cells keep their places and wires. New and resized cells are
# legalised around them. The nets whose pins changed or moved lose their
# wires, and their names are listed for eco_route.tcl, which routes them
# globally and in detail and fills the rows once for the whole round. Nets
# changed by an earlier session keep the extraction of the routed database,
# which is stale for them; the sign-off run on the ECO layout judges the
# result.

source flow/views.tcl
source flow/channels.tcl
source flow/clock_taps.tcl
source flow/repair.tcl

set eco_step   $::env(ECO_STEP)
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "slow"}]
set spef_dir   $::env(ECO_SPEF_DIR)
set tag        [file rootname $eco_output]

# The round's own settings. They stand here, not in settings.tcl, whose
# content the earlier stages follow.
#
# A clock leaf's sinks count as behind a macro where the line from their
# driver passes within this margin of its outline (route-3: 2 um between the
# bin queue and bank 12)
set eco_macro_margin_um  2.5
# Drive of the buffer that a net over the slew limit gets
set eco_strong_buffer    BUFx12f
set eco_setup_margin_ps  10
# Sign-off's parasitics stand for every unchanged net, so the hold margin
# covers only the estimate on new and changed nets and the staleness of the
# extraction on nets that an earlier session changed
set eco_hold_margin_ps   10
# A port register later than the port registers' mean by more than this is
# moved up one clock level where a leaf split put it behind a buffer; the
# limit on the spread of port clock arrivals is 50 ps, and this mean, over
# the registers next to the ports, is not sign-off's
set eco_port_skew_limit_ps 30
# Round 2 (ECO_PORT_SKEW_LIMIT_PS): the mean of this session's port
# registers stood 32 ps above sign-off's at SS in eco-5 (538.2 ps over 233
# registers against 506.1 ps over 462 in signoff-4), so 15 ps here is about
# 47 ps over sign-off's mean
if {[info exists ::env(ECO_PORT_SKEW_LIMIT_PS)]} {
  set eco_port_skew_limit_ps $::env(ECO_PORT_SKEW_LIMIT_PS)
}
# ECO_WIDE_PORT_LIFT=1 (round 2): a port register is one that a path from
# an input port ends at or that a path to an output port starts at through
# at most four cells of any kind, not only one within two repeaters, and a late one is moved up one
# clock level from behind any buffer, not only a split one.
# Sign-off's set is wider than the repeaters' one (462 registers against
# 38), and in signoff-4 the late register (u_out_link.skid_valid_reg, +53.8
# ps at SS) sat behind a leaf buffer of the tree.
set eco_wide_port_lift [expr {[info exists ::env(ECO_WIDE_PORT_LIFT)] && $::env(ECO_WIDE_PORT_LIFT)}]
# ECO_WIRE_DETOUR=1 (round 2): a clock leaf counts as detoured by the summed
# length of its guides as well as by their box. The box undercounts a route
# that loops round a macro: in eco-4 the leaf of u_xbar.queue_row[9] ran its
# guides round the bin queue within a box of 109 um (x plus y) for pins
# within 37 um, under the guide rule's 114.
set eco_wire_detour [expr {[info exists ::env(ECO_WIRE_DETOUR)] && $::env(ECO_WIRE_DETOUR)}]

read_physical
define_corners $eco_corner
foreach lib [set ${eco_corner}_libs] {
  read_liberty -corner $eco_corner $lib
}
read_db $build_dir/$eco_input
set_parasitics
set_routing
dont_use_cells
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
# As in hold repair before routing: in mode shift a clock gate whose test
# enable is held at 1 passes no edge in OpenSTA, and its registers would go
# untimed, while sign-off times them. The shift constraints leave scan_en
# free themselves when asked, so that the mean clock arrival of their port
# budgets covers those registers as sign-off's does.
set ::scan_en_free [expr {$eco_step eq "hold"}]
read_sdc [expr {$eco_mode eq "shift" ? $shift_sdc : $flow_sdc}]
if {$eco_step eq "hold" && $eco_mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

# Nets that the session changes are timed by the placement estimate and
# every other net by the extraction. Fill is taken out so that new and
# resized cells find room.
remove_fillers

proc read_extraction {{estimate 1}} {
  global spef_dir eco_corner
  if {$estimate} {
    estimate_parasitics -placement
  }
  set spef $spef_dir/[dict get {slow SS fast FF} $eco_corner].spef
  if {![file exists $spef]} {
    error "no sign-off parasitics at $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $eco_corner $spef
  sta::set_path_divider /
}
# The fix session's clock edits go in before the first estimate: repair
# refuses nets that the estimator saw change outside it (EST-0104)
read_extraction [expr {$eco_step ne "fix"}]

set block [ord::get_db_block]

proc report_state {name} {
  global eco_corner
  report_to ${name}.txt {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
}

# Each net's pins with their cells' masters and places, to find afterwards
# the nets that the session touched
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

# ----------------------------------------------------------------------------
# Drivers too weak for their routed wire
# ----------------------------------------------------------------------------

# Repair by the resizer times each net that it looks at by the placement
# estimate, which stands below the extraction on the long routed wires that
# break the slew limit, so it finds nothing to do there. Each net with a pin
# over the limit at this corner's extraction gets a stronger driver: a buffer
# driver takes the strongest buffer of its flavour, any other driver gets
# that buffer beside it to drive the net. Returns the count of nets.
proc strengthen_slow_drivers {} {
  global eco_strong_buffer
  set block [ord::get_db_block]
  set text [capture {report_check_types -max_slew -violators}]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew violator $pin_name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    set strong ${eco_strong_buffer}_ASAP7_75t_$flavour
    if {[string match BUF* $master]} {
      if {$master ne $strong} {
        replace_cell [$inst getName] $strong
        puts "ECO: slew on net $name: driver [$inst getName] $master -> $strong"
        incr count
      }
    } else {
      lassign [$inst getLocation] x y
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "net $name not found by the timer"
      }
      insert_buffer -net $sta_net -buffer_cell [get_lib_cells */$strong] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_drive_$count -net_name eco_driven_$count
      puts "ECO: slew on net $name: $strong inserted after driver [$inst getName] $master"
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Port registers left late by a split leaf
# ----------------------------------------------------------------------------

# Registers at the block's ports: those that an input reaches, or that drive
# an output, through at most two repeaters
proc port_registers {} {
  global eco_wide_port_lift
  if {$eco_wide_port_lift} {
    return [port_registers_timed]
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk scan_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach name [register_loads $net 2] {
        dict set found $name 1
      }
    } else {
      foreach name [register_driver $net 2] {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# The registers that a path from an input port ends at, or that a path to
# an output port starts at, through at most four cells of any kind (no
# register, macro or clock pin on the way)
proc port_registers_timed {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk scan_clk scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set names [cone_registers $net 4 forward]
    } else {
      set names [cone_registers $net 4 backward]
    }
    foreach name $names {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

proc cone_registers {net depth direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {$direction eq "forward" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
    if {[is_register $inst]} {
      lappend found [$inst getName]
      continue
    }
    if {$depth == 0} continue
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
      if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
        set found [concat $found [cone_registers [$other getNet] [expr {$depth - 1}] $direction]]
      }
    }
  }
  return $found
}

proc register_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [register_loads [$out getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

proc register_driver {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  if {$depth > 0 && [is_repeater $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [register_driver [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return {}
}

# A port register whose clock arrives more than the limit after the mean of
# the port registers, behind a buffer that the leaf split added, is hung on
# that buffer's input net. Returns the count moved.
proc lift_late_port_registers {limit_ps} {
  global eco_wide_port_lift
  set block [ord::get_db_block]
  set arrivals {}
  foreach name [port_registers] {
    set clock [[$block findInst $name] findITerm CLK]
    if {$clock eq "NULL" || [catch {clock_arrival [iterm_pin $clock] slow clk} time]} continue
    dict set arrivals $name $time
  }
  set average [mean [dict values $arrivals]]
  puts [format "ECO: %d port registers on clk, mean clock arrival %.1f ps" [dict size $arrivals] $average]
  set moved 0
  dict for {name time} $arrivals {
    if {$time - $average <= $limit_ps} continue
    set clock [[$block findInst $name] findITerm CLK]
    set buffer [[net_driver [$clock getNet]] getInst]
    if {!([string match *_split_*_buffer [$buffer getName]]
          || ($eco_wide_port_lift && [string match BUF* [[$buffer getMaster] getName]]))} {
      puts [format "ECO: port register %s at %+.1f ps behind %s left as it is" $name [expr {$time - $average}] [$buffer getName]]
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    set leaf [$clock getNet]
    $clock disconnect
    $clock connect $upper
    puts [format "ECO: port register %s at %+.1f ps moved from behind %s to %s" $name [expr {$time - $average}] [$buffer getName] [$upper getName]]
    # A split buffer left without loads goes, with its net, which would
    # otherwise have no route and stop detailed routing (DRT-0222)
    if {[llength [$leaf getITerms]] == 1} {
      puts "ECO: [$buffer getName] and [$leaf getName] removed, without loads"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    puts [format "ECO: port register %s now at %+.1f ps" $name [expr {[clock_arrival [iterm_pin $clock] slow clk] - $average}]]
    incr moved
  }
  return $moved
}

# ----------------------------------------------------------------------------
# The session
# ----------------------------------------------------------------------------

report_state ${tag}_before
set signatures_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set summary {}
if {$eco_step eq "fix"} {
  dict set summary "Detoured clock leaves split" [split_detoured_leaves $eco_wire_detour $eco_macro_margin_um ECO]
  dict set summary "Port registers moved up one clock level" [lift_late_port_registers $eco_port_skew_limit_ps]
  read_extraction
  set cells_before [llength [$block getInsts]]
  dict set summary "Nets given a stronger driver for slew" [strengthen_slow_drivers]
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap
  dict set summary "Cells added by repair" [expr {[llength [$block getInsts]] - $cells_before}]
} elseif {$eco_step eq "hold"} {
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
  dict set summary "Hold buffers added" [expr {[llength [$block getInsts]] - $cells_before}]
} else {
  error "unknown ECO_STEP $eco_step"
}

# Legalise the new and resized cells around the others
join_channel_groups
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved [expr {[llength [$block getInsts]] - [llength $locked]}]
dict set summary "New, resized or moved cells legalised" $moved
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The touched nets lose their wires; their names go to a list that the
# routing of the round reads
set signatures_after [net_signatures]
set touched {}
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
dict set summary "Nets to route again" [llength $touched]
set handle [open $build_dir/${tag}_touched.txt w]
puts $handle [join $touched \n]
close $handle

report_state $tag
report_to ${tag}_summary.txt {
  puts "Session $eco_step, mode $eco_mode, corner $eco_corner, from $eco_input"
  dict for {what count} $summary {
    puts "$what: $count"
  }
}
write_db $build_dir/$eco_output
