# ============================================================================
# eco_clock_select.tcl  Clock cells for the clock ECO, chosen on the layout
# ============================================================================
#
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean register latency, at every corner. The clock tree can
# leave a few port registers outside that band, at the end of a long
# balancing chain. This session reads the routed layout with its extraction
# at one corner and, while a port register lies more than ECO_SKEW_TARGET_PS
# from the mean, tries each clock cell on that register's clock path in
# another threshold flavour of the same function and drive (a faster one,
# LVT or SLVT, for a late register; a slower one, LVT or RVT, for an early
# one). The cells share footprint and pins across flavours, so no cell
# moves and no wire changes. The trial that leaves the smallest largest
# distance, with hold and setup slack above their floors at this corner, is
# kept; the session stops at the target or when no trial improves. Latencies are those of the port budgets'
# helper (midway between early and late, clock gates and macros left out).
#
#   ECO_INPUT          routed layout (name in the build folder)
#   ECO_CORNER         SS, TT or FF
#   ECO_SPEF           the layout's extraction
#   ECO_SKEW_TARGET_PS distance from the mean to reach, below sign-off's
#   ECO_HOLD_FLOOR_PS  worst hold slack a trial may leave at this corner
#   ECO_SETUP_FLOOR_PS worst setup slack a trial may leave at this corner
#   ECO_SELECT_LIST    the list: written when choosing, read when timing
#   ECO_SELECT_APPLY   1: choose and write the list; 0: time the list
#   ECO_AVOID_LIST     cells that the choice leaves alone; a timing session
#                      adds to it the cells whose flavour takes this corner's
#                      worst hold or setup slack below its floor
#
# The session ends with a line "ECO clock select CORNER: ..." that gives
# the largest distance and the worst slacks; the make stage reads it.

source flow/views.tcl
source flow/handoff_libraries.tcl
source flow/clock_taps.tcl
source flow/channels.tcl

set corner     $::env(ECO_CORNER)
set target_ps  $::env(ECO_SKEW_TARGET_PS)
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set setup_floor $::env(ECO_SETUP_FLOOR_PS)
set list_file  $::env(ECO_SELECT_LIST)
set choose     $::env(ECO_SELECT_APPLY)
set avoid_file $::env(ECO_AVOID_LIST)

read_corner_session $corner $build_dir/$::env(ECO_INPUT).odb $::env(ECO_SPEF) select
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The database escapes the brackets of a flattened name, the timer does not:
# pins are keyed by the timer's names, cells by the database's
proc sta_name {db_name} {
  return [string map {\\ {}} $db_name]
}

proc db_name {sta_name} {
  return [string map {[ \\[ ] \\]} $sta_name]
}

# {clock {pin-name latency-ps}} over every register, as the helper counts them
proc all_latencies {} {
  global corner
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $clock [sta::get_full_name $pin] [ps [dict get $corners $corner]]
    }
  }
  return $found
}

# Latency of one register clock pin for each clock that reaches it
proc pin_latencies {name} {
  global corner
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set found {}
  if {$edge eq ""} {
    return $found
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict set found $clock [ps [dict get $corners $corner]]
  }
  return $found
}

# Registers on the data ports' paths (the port budgets' ports, not the
# resets' or the scan chains'): those that a path from an input ends at and
# those that a path to an output starts at, through any combinational cells
proc port_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in_|out_|desc_|axil_)} $name] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set seen {}
    set todo [list [$bterm getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        # Macros, clock gates and clock pins end no port path here
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[is_register $inst]} {
          dict set found "[sta_name [$inst getName]]/CLK" 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# The clock cells from a register's clock pin up to the clock port
proc clock_path_cells {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set iterm [[$block findInst [db_name $inst_name]] findITerm $term_name]
  set cells {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm NULL
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set iterm $other
        }
      }
      if {$iterm eq "NULL"} break
    } else {
      break
    }
    lappend cells [$inst getName]
  }
  return $cells
}

# Register clock pins below a clock cell
proc cells_below {inst_name} {
  set block [ord::get_db_block]
  set found {}
  set todo [list [$block findInst $inst_name]]
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set other [$load getInst]
        set master [[$other getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
          lappend todo $other
        } elseif {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
          lappend found "[sta_name [$other getName]]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# State
# ----------------------------------------------------------------------------

set latency [all_latencies]
set ports   [port_register_pins]
foreach pin $ports {
  dict set ports_set $pin 1
}
set count   {}
set total   {}
dict for {clock pins} $latency {
  dict set count $clock [dict size $pins]
  dict set total $clock [tcl::mathop::+ {*}[dict values $pins]]
}

# {distance pin clock} of the port register furthest from its clock's mean
proc worst_port {} {
  global latency ports count total
  set worst {0 {} {}}
  foreach pin $ports {
    dict for {clock pins} $latency {
      if {![dict exists $pins $pin]} continue
      set mean [expr {[dict get $total $clock] / [dict get $count $clock]}]
      set distance [expr {[dict get $pins $pin] - $mean}]
      if {abs($distance) > abs([lindex $worst 0])} {
        set worst [list $distance $pin $clock]
      }
    }
  }
  return $worst
}

proc slacks {} {
  return [list [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
}

# Renew the latencies below a cell after a change. Below a cell that
# clocks many registers, the port registers are timed each and the others
# follow the mean change of every tenth of them; the session's last report
# times every register afresh.
proc renew_below {inst_name} {
  global latency total ports_set
  sta::find_timing_cmd 0
  set timed {}
  set others {}
  foreach pin [cells_below $inst_name] {
    if {[dict exists $ports_set $pin]} {
      lappend timed $pin
    } else {
      lappend others $pin
    }
  }
  set follow {}
  if {[llength $others] > 400} {
    set step 10
  } else {
    set step 1
  }
  set index 0
  foreach pin $others {
    if {$index % $step == 0} {
      lappend timed $pin
    } else {
      lappend follow $pin
    }
    incr index
  }
  set change {}
  foreach pin $timed {
    dict for {clock value} [pin_latencies $pin] {
      if {![dict exists $latency $clock $pin]} continue
      set old [dict get $latency $clock $pin]
      dict set total $clock [expr {[dict get $total $clock] - $old + $value}]
      dict set latency $clock $pin $value
      if {![dict exists $ports_set $pin]} {
        dict lappend change $clock [expr {$value - $old}]
      }
    }
  }
  dict for {clock values} $change {
    set shift [mean $values]
    foreach pin $follow {
      if {![dict exists $latency $clock $pin]} continue
      dict set latency $clock $pin [expr {[dict get $latency $clock $pin] + $shift}]
      dict set total $clock [expr {[dict get $total $clock] + $shift}]
    }
  }
}

proc swap {inst_name flavour {renew 1}} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [flavour_of [[$inst getMaster] getName]] stem
  set cells [get_cells -quiet [sta_name $inst_name]]
  if {[llength $cells] != 1} {
    error "the timer finds [llength $cells] cells named [sta_name $inst_name]"
  }
  replace_cell $cells [get_lib_cells */$stem$flavour]
  if {$renew} {
    renew_below $inst_name
  }
}

# A trial: the cell in another flavour, its figures, and the cell and the
# latencies back as they were. The timer renews itself at the next trial.
proc trial {inst_name option flavour {with_slacks 0}} {
  global latency total
  set kept_latency $latency
  set kept_total   $total
  swap $inst_name $option
  set result [lindex [worst_port] 0]
  if {$with_slacks} {
    set result [concat $result [slacks]]
  }
  swap $inst_name $flavour 0
  set latency $kept_latency
  set total   $kept_total
  return $result
}

proc report_state {tag} {
  global corner latency count total
  lassign [worst_port] distance pin clock
  lassign [slacks] setup hold
  set means {}
  dict for {name n} $count {
    lappend means [format "%s %.1f" $name [expr {[dict get $total $name] / $n}]]
  }
  puts [format "%s %s: largest port-register distance %.1f ps (%s, %s), worst setup %.1f ps, worst hold %.1f ps, means %s" \
          $tag $corner $distance $pin $clock $setup $hold [join $means ", "]]
  return [list $distance $setup $hold]
}

# ----------------------------------------------------------------------------
# The list read first
# ----------------------------------------------------------------------------

# The floors stand as given, or at the layout's own slack where that is lower
lassign [slacks] base_setup base_hold
set hold_floor  [expr {min($hold_floor, $base_hold)}]
set setup_floor [expr {min($setup_floor, $base_setup)}]
puts [format "Layout before the ECO at %s: worst setup %.1f ps, worst hold %.1f ps; floors %.1f ps and %.1f ps" \
        $corner $base_setup $base_hold $setup_floor $hold_floor]

set chosen {}
if {!$choose} {
  if {![file exists $list_file]} {
    error "no list $list_file to time"
  }
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [regexp -all -inline {\S+} $line] name flavour
    if {[$block findInst $name] eq "NULL"} {
      error "$list_file: no instance $name"
    }
    set before [lindex [flavour_of [[[$block findInst $name] getMaster] getName]] 1]
    swap $name $flavour
    lappend chosen [list $name $flavour $before]
  }
  close $handle
}
set avoid {}
if {[file exists $avoid_file]} {
  set handle [open $avoid_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      dict set avoid $line 1
    }
  }
  close $handle
}
set port_count {}
dict for {clock pins} $latency {
  dict set port_count $clock 0
  foreach pin $ports {
    if {[dict exists $pins $pin]} {
      dict incr port_count $clock
    }
  }
}
puts "Registers per clock: $count; on port paths: $port_count"
lassign [report_state "Start"] distance setup hold

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

if {$choose} {
  for {set round 1} {$round <= 60 && abs($distance) > $target_ps} {incr round} {
    lassign [worst_port] distance pin clock
    set trials {}
    foreach inst_name [clock_path_cells $pin] {
      if {[dict exists $avoid $inst_name]} continue
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      lassign [flavour_of $master] stem flavour
      if {$stem eq ""} continue
      # A late register wants a faster cell, an early one a slower
      set options [expr {$distance > 0 ? [dict get {R {L SL} L {SL} SL {}} $flavour] \
                                       : [dict get {R {} L {R} SL {L R}} $flavour]}]
      foreach option $options {
        if {[llength [get_lib_cells -quiet */$stem$option]] != 1} continue
        set trial_distance [trial $inst_name $option $flavour]
        if {abs($trial_distance) < abs($distance)} {
          lappend trials [list [expr {abs($trial_distance)}] $inst_name $option $flavour]
        }
      }
    }
    # The best trial whose slacks stay above the floors
    set best {}
    foreach trial [lsort -real -index 0 $trials] {
      lassign $trial trial_distance inst_name option flavour
      lassign [trial $inst_name $option $flavour 1] - trial_setup trial_hold
      if {$trial_hold >= $hold_floor && $trial_setup >= $setup_floor} {
        set best [list $inst_name $option $trial_distance]
        break
      }
      puts [format "  %s -> %s leaves setup %.1f ps, hold %.1f ps" $inst_name $option $trial_setup $trial_hold]
    }
    if {$best eq ""} {
      puts "Round $round: no trial on the clock path of $pin improves [format %.1f $distance] ps"
      break
    }
    lassign $best inst_name option
    set from [lindex [flavour_of [[[$block findInst $inst_name] getMaster] getName]] 1]
    swap $inst_name $option
    set kept {}
    foreach item $chosen {
      if {[lindex $item 0] ne $inst_name} {
        lappend kept $item
      }
    }
    set chosen [concat $kept [list [list $inst_name $option]]]
    lassign [report_state "Round $round: $inst_name $from -> $option;"] distance setup hold
  }
  set handle [open $list_file w]
  puts $handle "# Clock cells and their threshold flavours for the clock ECO, written by"
  puts $handle "# flow/eco_clock_select.tcl at $corner on $::env(ECO_INPUT)"
  foreach item $chosen {
    puts $handle [join [lrange $item 0 1] " "]
  }
  close $handle
}

# Every register timed afresh
set latency [all_latencies]
set total {}
dict for {clock pins} $latency {
  dict set total $clock [tcl::mathop::+ {*}[dict values $pins]]
}
lassign [report_state "Final"] distance setup hold
puts [format "ECO clock select %s: cells %d, largest port-register distance %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
        $corner [llength $chosen] [expr {abs($distance)}] $setup $hold]

# ----------------------------------------------------------------------------
# Slack floors at this corner
# ----------------------------------------------------------------------------

# In a timing session, while a floor is broken, the listed cell whose old
# flavour gives the most back is named to the avoid list, and the session
# goes on without it. The make stage then chooses again without them.
if {!$choose} {
  lassign [slacks] setup hold
  set named {}
  while {($hold < $hold_floor || $setup < $setup_floor) && [llength $chosen]} {
    set best {}
    foreach item $chosen {
      lassign $item name flavour before
      if {$name in $named} continue
      swap $name $before 0
      lassign [slacks] trial_setup trial_hold
      swap $name $flavour 0
      set gain [expr {min($trial_hold - $hold_floor, $trial_setup - $setup_floor)}]
      if {$best eq "" || $gain > [lindex $best 0]} {
        set best [list $gain $name $before $trial_setup $trial_hold]
      }
    }
    if {$best eq ""} break
    lassign $best gain name before setup hold
    swap $name $before 0
    lappend named $name
    puts [format "Avoid %s: without it, worst setup %.1f ps, worst hold %.1f ps at %s" $name $setup $hold $corner]
  }
  if {[llength $named]} {
    set handle [open $avoid_file a]
    foreach name $named {
      puts $handle $name
    }
    close $handle
  }
  puts "ECO clock avoid $corner: [llength $named] cells"
}
