# ============================================================================
# clock_taps.tcl  SRAM clock pins hung on the register tree
# ============================================================================

# Latest rising arrival of clk at a pin, in ps, at one corner
proc clock_arrival {pin {corner slow} {clock_name clk}} {
  sta::worst_slack_cmd max
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_corner clock mark]} continue
      if {$path_corner ne $corner || ![string match $clock_name $clock] || $mark ne "^"} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no propagated clk arrival at [get_full_name $pin]"
  }
  return $latest
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Mean clock arrival of the registers at a macro's pins (its channel registers)
proc channel_arrival {macro} {
  set times {}
  foreach inst [bank_cells $macro] {
    if {![is_register $inst]} continue
    lappend times [clock_arrival [iterm_pin [$inst findITerm CLK]]]
  }
  if {![llength $times]} {
    error "no channel registers at [$macro getName]"
  }
  return [mean $times]
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

# Each macro's clock pin leaves its net, which is returned by macro name
proc detach_macro_clocks {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "Clock taps: [dict size $nets] macro clock pins detached"
  return $nets
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------

# Nets of the ungated part of the tree, from the clock port through buffers
proc free_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $found
}

proc channel_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match channel_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] - [dbu 3] && $x <= [$box xMax] + [dbu 3] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $region
    }
  }
  return NULL
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

proc place_buffer {name master_name net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A gate's macros are fed by a buffer beside the gate and a branch buffer in
# each channel, which drives the one or two clock pins that face it
proc build_macro_branches {gate_net macros} {
  global sram_branch_root sram_branch_buffer
  set block [ord::get_db_block]
  set gate [[net_driver $gate_net] getInst]
  set channels {}
  foreach macro $macros {
    set box [[$macro findITerm clk] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set region [channel_region_at $x $y]
    if {$region eq "NULL"} {
      error "no channel at the clock pin of [$macro getName]"
    }
    dict lappend channels $region [list $macro $x $y]
  }

  set base [string map {\\ "" [ _ ] ""} [$gate_net getName]]
  set trunk [odb::dbNet_create $block ${base}_trunk]
  $trunk setSigType CLOCK
  lassign [$gate getLocation] gate_x gate_y
  place_buffer ${base}_root $sram_branch_root $gate_net $trunk $gate_x $gate_y

  set index 0
  dict for {region pins} $channels {
    set box [lindex [$region getBoundaries] 0]
    set xs {}
    set ys {}
    foreach pin $pins {
      lappend xs [lindex $pin 1]
      lappend ys [lindex $pin 2]
    }
    set x [clamp [expr {round([mean $xs])}] [$box xMin] [expr {[$box xMax] - [dbu 2]}]]
    set y [clamp [expr {round([mean $ys])}] [$box yMin] [expr {[$box yMax] - [dbu 1]}]]
    set leaf [odb::dbNet_create $block ${base}_branch$index]
    $leaf setSigType CLOCK
    set buffer [place_buffer ${base}_branch$index $sram_branch_buffer $trunk $leaf $x $y]
    [lindex [$region getGroups] 0] addInst $buffer
    foreach pin $pins {
      [[lindex $pin 0] findITerm clk] connect $leaf
    }
    incr index
  }
}

# Each gate's clock input moves to the free-tree net whose arrival puts its
# macros at least lead ps ahead of their channel registers. The macros' hold
# at every corner needs that lead.
proc hang_macro_clocks {macro_nets lead} {
  global sram_tap_reach sram_delay_buffer sram_delay_step sram_delay_limit
  set block [ord::get_db_block]
  set by_net {}
  dict for {name net_name} $macro_nets {
    dict lappend by_net $net_name [$block findInst $name]
  }

  dict for {net_name macros} $by_net {
    set gate_net [$block findNet $net_name]
    set gate [[net_driver $gate_net] getInst]
    if {[llength $macros] > 1} {
      build_macro_branches $gate_net $macros
    } else {
      [[lindex $macros 0] findITerm clk] connect $gate_net
    }
    estimate_parasitics -placement

    set clock_input [$gate findITerm CLK]
    set channels {}
    foreach macro $macros {
      lappend channels [channel_arrival $macro]
    }

    # The tap moves every macro of a gate alike, so the macro with the least
    # lead sets it. The gate takes the latest free-tree net near it that is
    # still early enough, and delay buffers make up the rest.
    set wanted [expr {[clock_arrival [iterm_pin $clock_input]] + [macro_shift $macros $channels $lead]}]

    # The reach widens where no net near the gate is early enough, since a
    # gate placed far from the root's early branches would otherwise get none
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set earliest ""
    foreach reach [list $sram_tap_reach [expr {2 * $sram_tap_reach}] [expr {4 * $sram_tap_reach}]] {
      foreach net [free_tree_nets] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        if {[microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > $reach} continue
        set arrival [clock_arrival [iterm_pin $driver]]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival $net]
        }
        if {$arrival > $wanted} continue
        if {$best eq "" || $arrival > [lindex $best 0]} {
          set best [list $arrival $net]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      if {$earliest eq ""} {
        error "no free-tree net within [expr {4 * $sram_tap_reach}] um of [$gate getName]"
      }
      puts [format "Clock taps: no net near %s arrives before %.1f ps; the earliest, %.1f ps, is taken" \
        [$gate getName] $wanted [lindex $earliest 0]]
      set best $earliest
    } else {
      puts [format "Clock taps: %s tapped within %d um" [$gate getName] $reach]
    }
    lassign $best arrival net
    $clock_input disconnect
    $clock_input connect $net

    set base [string map {\\ "" [ _ ] ""} $net_name]
    set delays 0
    while {1} {
      estimate_parasitics -placement
      set shift [macro_shift $macros $channels $lead]
      puts [format "Clock taps: %s on %s with %d delay buffers, %.1f ps more lead than wanted" \
        $net_name [$net getName] $delays $shift]
      if {$shift < $sram_delay_step || $delays >= $sram_delay_limit} break
      set delayed [odb::dbNet_create $block ${base}_delay$delays]
      $delayed setSigType CLOCK
      $clock_input disconnect
      $clock_input connect $delayed
      place_buffer ${base}_delay$delays $sram_delay_buffer $net $delayed $gate_x $gate_y
      set net $delayed
      incr delays
    }
  }
}

# Time by which a gate's macros could come later and still lead by lead ps
proc macro_shift {macros channels lead} {
  set shifts {}
  foreach macro $macros channel $channels {
    set arrival [clock_arrival [iterm_pin [$macro findITerm clk]]]
    lappend shifts [expr {$channel - $lead - $arrival}]
  }
  return [tcl::mathfunc::min {*}$shifts]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc report_macro_clocks {lead} {
  foreach corner {slow fast} {
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[string match *u_sram/clk $name]} continue
      lappend registers [clock_arrival $pin $corner *]
    }
    puts [format "%s corner: register clock arrival min %.1f mean %.1f max %.1f ps over %d pins" \
      $corner [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers] [llength $registers]]
    puts [format "  %-44s %9s %9s %9s" macro arrival channel lead]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set arrival [clock_arrival [iterm_pin [$inst findITerm clk]] $corner]
      set times {}
      foreach cell [bank_cells $inst] {
        if {[is_register $cell]} {
          lappend times [clock_arrival [iterm_pin [$cell findITerm CLK]] $corner]
        }
      }
      set channel [mean $times]
      puts [format "  %-44s %9.1f %9.1f %9.1f" [$inst getName] $arrival $channel [expr {$channel - $arrival}]]
    }
  }
  puts "Target lead at the slow corner: $lead ps"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers behind the data ports (through at most four gates), clocked by
# clk, with their clock arrival. Ports that match a pattern of skip (resets,
# scan) have no budget on the clock and are left out.
proc port_register_arrivals {skip} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$bterm getName]]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[cells_ahead $net 4]
    } else {
      lappend found {*}[cells_behind $net 4]
    }
  }
  set arrivals {}
  foreach inst [lsort -unique $found] {
    if {![is_register $inst]} continue
    if {[catch {clock_arrival [iterm_pin [$inst findITerm CLK]]} arrival]} continue
    dict set arrivals $inst $arrival
  }
  return $arrivals
}

# Whether a free-tree net feeds only registers and buffers
proc plain_tree_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The split of wide leaves can leave an ungated port register at the far
# end of a long parent net (route-4: axil_phase_reg 60.7 ps after the mean
# of the port registers, against a limit of 50). Each ungated port register
# later than the mean by more than the bound moves to a free-tree net,
# driven within the reach, that brings it to the mean from above: a trial
# counts only if it lands at or after the mean, since a register moved
# ahead of the mean takes hold buffers on its port path (route-5:
# axil_phase_reg moved to 23.8 ps before the mean, the hold repair then put
# 11 buffers on the path to its port, and setup failed there by 37.4 ps).
# A net that brings the register ahead of the mean is tried again through
# a leaf buffer of its own beside the register, which adds one stage.
# Of the trials that count, the one nearest the mean wins; a move that
# gains less than 5 ps, or with no trial that counts, is undone.
proc port_trial {clock_input pin net buffer} {
  set block [ord::get_db_block]
  $clock_input disconnect
  if {$buffer eq ""} {
    $clock_input connect $net
    estimate_parasitics -placement
    return [list [clock_arrival $pin] {}]
  }
  lassign [[$clock_input getInst] getLocation] x y
  set leaf [odb::dbNet_create $block port_balance_trial]
  $leaf setSigType CLOCK
  $clock_input connect $leaf
  set inst [place_buffer port_balance_trial_buffer $buffer $net $leaf $x $y]
  estimate_parasitics -placement
  return [list [clock_arrival $pin] [list $inst $leaf]]
}

proc port_trial_undo {clock_input added} {
  if {![llength $added]} {
    return
  }
  lassign $added inst leaf
  $clock_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $leaf
}

proc balance_port_registers {bound_ps reach_um skip buffer} {
  set block [ord::get_db_block]
  set arrivals [port_register_arrivals $skip]
  if {![dict size $arrivals]} {
    error "no port registers found on clk"
  }
  set target [mean [dict values $arrivals]]
  puts [format "Port registers: %d on clk, mean arrival %.1f ps" [dict size $arrivals] $target]
  set free {}
  foreach net [free_tree_nets] {
    dict set free $net 1
  }
  set moved 0
  dict for {inst arrival} $arrivals {
    if {$arrival - $target <= $bound_ps} continue
    set clock_input [$inst findITerm CLK]
    set home [$clock_input getNet]
    set pin [iterm_pin $clock_input]
    if {![dict exists $free $home]} {
      puts [format "Port registers: %s at %.1f ps is behind a clock gate and stays" [$inst getName] $arrival]
      continue
    }
    set leaf_delay [expr {$arrival - [clock_arrival [iterm_pin [net_driver $home]]]}]
    lassign [$inst getLocation] x y
    set candidates {}
    dict for {net -} $free {
      if {$net eq $home || ![plain_tree_net $net]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] u v
      if {[microns [expr {abs($u - $x) + abs($v - $y)}]] > $reach_um} continue
      set estimate [expr {[clock_arrival [iterm_pin $driver]] + $leaf_delay}]
      if {$estimate < $target - 2 * $bound_ps || $estimate > $arrival - 5} continue
      lappend candidates [list [expr {abs($estimate - $target)}] $net]
    }
    set best [list [expr {$arrival - $target}] $home $arrival {}]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
      set net [lindex $candidate 1]
      foreach way [list {} $buffer] {
        lassign [port_trial $clock_input $pin $net $way] trial added
        port_trial_undo $clock_input $added
        puts [format "Port registers: %s trial on %s%s: %.1f ps" [$inst getName] [$net getName] \
          [expr {$way eq "" ? "" : " through $way"}] $trial]
        if {$trial >= $target && $trial - $target < [lindex $best 0]} {
          set best [list [expr {$trial - $target}] $net $trial $way]
        }
        if {$trial >= $target} break
      }
    }
    lassign $best - net trial way
    if {$arrival - $trial < 5} {
      set net $home
      set way {}
    }
    $clock_input disconnect
    if {$way eq ""} {
      $clock_input connect $net
    } else {
      set name port_balance_$moved
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      $clock_input connect $leaf
      place_buffer ${name}_buffer $way $net $leaf $x $y
    }
    estimate_parasitics -placement
    puts [format "Port registers: %s from %.1f ps to %.1f ps on %s%s" [$inst getName] $arrival \
      [clock_arrival $pin] [$net getName] [expr {$way eq "" ? "" : " through a $way"}]]
    if {$net ne $home} {
      incr moved
    }
  }
  puts "Port registers moved: $moved"
  return $moved
}

# An output port whose register drives it through a repeater that also
# feeds other logic shares that repeater's net with them, and the tree's
# hold repair then delays the shared stem for the other loads' sake, port
# path included (route-6: axil_phase_reg/QN drove an inverter whose net fed
# the port buffer, the register's own next state and three gates of the
# register fabric with later clocks; 7 hold buffers went on the stem, and
# setup to axil_phase failed by 62.4 ps at SS, while the port branch alone
# held at FF by 58.1 ps with none). The repeater is copied beside itself
# for the port buffer alone. Hold repair buffers only the loads of a net
# that miss hold, so the buffers for the other loads (and for the scan input
# that the register's output feeds too) go behind the original repeater or
# on their own branch, and the port's copy takes none unless the port
# itself misses hold. The register's output net is not kept from buffering:
# in a trial that did so, the scan input on it (u_regs.pass2_pending_reg/SI)
# was left at -80.4 ps of hold at FF. Returns the copies made; a shared
# net of another shape is reported and left as it is.
proc signal_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc isolate_port_drivers {skip} {
  set block [ord::get_db_block]
  set copies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$bterm getName]]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # The port buffer, and the net that feeds it
    set port_buffer [net_driver $net]
    if {$port_buffer eq "NULL" || ![is_repeater [$port_buffer getInst]]} continue
    set buffer_input [$port_buffer getInst]
    set stem [lindex [gate_inputs $buffer_input] 0]
    if {[llength [signal_sinks $stem]] < 2} continue
    set repeater [net_driver $stem]
    if {$repeater eq "NULL"} continue
    set repeater [$repeater getInst]
    if {![is_repeater $repeater]} {
      puts "Port drivers: [$bterm getName] shares [$stem getName] with other loads, driven by [$repeater getName], left"
      continue
    }
    set source [lindex [gate_inputs $repeater] 0]
    set origin [net_driver $source]
    if {$origin eq "NULL" || ![is_register [$origin getInst]]} {
      puts "Port drivers: [$bterm getName] shares [$stem getName] behind [$repeater getName], not a register's repeater, left"
      continue
    }
    set name port_driver_$copies
    set private [odb::dbNet_create $block $name]
    set copy [odb::dbInst_create $block [$repeater getMaster] $name]
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $private
      }
    }
    foreach iterm [$buffer_input getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $private
      }
    }
    lassign [$repeater getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "Port drivers: [$bterm getName] fed by $name, a copy of [$repeater getName] ([[$repeater getMaster] getName]) on [$source getName] from [[$origin getInst] getName]; [$stem getName] keeps [llength [signal_sinks $stem]] loads"
    incr copies
  }
  puts "Port drivers copied: $copies"
  return $copies
}

# ----------------------------------------------------------------------------
# Clock gates whose registers lie round a macro
# ----------------------------------------------------------------------------

# The tree builder moves each clock gate to the centre of its sinks, and
# one gate's registers can stand in several places that macros keep apart
# (route-4: _113430_ had 29 registers west of the bin queue, 34 in the
# pocket between banks 10 and 11 below it and 9 east of it; the gate went to
# the pocket, and its own net ran 87 um round the queue). The sinks are
# joined into groups: two sinks within the link distance belong together
# unless the straight line between them passes within the margin of a
# macro. Sinks are bucketed by the link distance, so only neighbours are
# compared.
proc gate_groups {sinks link margin_um min_group} {
  set count [llength $sinks]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set buckets [dict create]
  set index 0
  foreach sink $sinks {
    set key [list [expr {[lindex $sink 1] / $link}] [expr {[lindex $sink 2] / $link}]]
    dict lappend buckets $key $index
    incr index
  }
  set index 0
  foreach sink $sinks {
    lassign $sink - x y
    set bx [expr {$x / $link}]
    set by [expr {$y / $link}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
          if {$other <= $index} continue
          lassign [lindex $sinks $other] - u v
          if {hypot($u - $x, $v - $y) > $link} continue
          set a [union_root parent $index]
          set b [union_root parent $other]
          if {$a == $b} continue
          if {[crosses_macro $x $y $u $v $margin_um]} continue
          set parent($a) $b
        }
      }
    }
    incr index
  }
  set found [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend found [union_root parent $i] [lindex $sinks $i]
  }
  # A group of fewer than min_group sinks is a sparse corner, not a place of
  # its own: its sinks join the nearest large group that they see without a
  # macro between, or else the nearest
  set large {}
  set small {}
  foreach group [dict values $found] {
    if {[llength $group] >= $min_group} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return [list $sinks]
  }
  set centres [lmap group $large {
    list [mean [lmap sink $group {lindex $sink 1}]] [mean [lmap sink $group {lindex $sink 2}]]
  }]
  foreach group $small {
    foreach sink $group {
      lassign $sink - x y
      set best -1
      set best_clear 0
      set best_distance 0
      set index 0
      foreach centre $centres {
        lassign $centre u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        set clear [expr {![crosses_macro $x $y $u $v $margin_um]}]
        if {$best < 0 || $clear > $best_clear || ($clear == $best_clear && $distance < $best_distance)} {
          set best $index
          set best_clear $clear
          set best_distance $distance
        }
        incr index
      }
      lset large $best [concat [lindex $large $best] [list $sink]]
    }
  }
  return $large
}

proc union_root {parent_name i} {
  upvar 1 $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Before the tree: each clock gate whose sinks fall into more than one group
# keeps its largest group, and each other group gets a clone of the gate, on
# the same clock, enable and test enable, at the group's centre; the gate
# itself moves to the centre of the group that it keeps, where the tree
# builder would move it. Gates that drive no other gate go first, so that
# the gates above them see the clones where they will stand. Gates whose
# name matches a pattern of keep (a generated clock's source) are left.
# Returns the count of clones.
proc clone_straddling_gates {link_um margin_um min_group keep} {
  set block [ord::get_db_block]
  set link [dbu $link_um]
  set leaves {}
  set uppers {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set upper 0
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set upper 1
      }
    }
    if {$upper} {
      lappend uppers $inst
    } else {
      lappend leaves $inst
    }
  }
  set cloned 0
  set gates 0
  foreach inst [concat $leaves $uppers] {
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set rect [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} continue
    set groups [gate_groups $sinks $link $margin_um $min_group]
    if {[llength $groups] < 2} continue
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set index 0
    foreach group $groups {
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      if {$index == 0} {
        $inst setLocation $x $y
        incr index
        continue
      }
      set name "[$inst getName]_clone_$index"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block ${name}_gclk]
      $gated setSigType CLOCK
      [$clone findITerm GCLK] connect $gated
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $gated
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
      incr cloned
    }
    puts [format "Clock gate %s: %d sinks, %d clones (groups of %s)" [$inst getName] \
      [llength $sinks] [expr {[llength $groups] - 1}] [join [lmap group $groups {llength $group}] ", "]]
    incr gates
  }
  puts "Clock gates cloned: $gates, clones added: $cloned"
  return $cloned
}

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# Sinks of one leaf, cut in halves across their longer side until each group
# fits the cluster diameter
proc sink_groups {sinks diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $diameter} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
                 [sink_groups [lrange $sorted $half end] $diameter]]
}

# Whether the straight line between two points passes over a macro or
# within the margin of its outline, where the channel between two macros is
# too narrow for a clock route on the lower layers
proc crosses_macro {x0 y0 x1 y1 margin_um} {
  set margin [dbu $margin_um]
  foreach box [macro_boxes] {
    lassign $box u0 v0 u1 v1
    set u0 [expr {$u0 - $margin}]
    set v0 [expr {$v0 - $margin}]
    set u1 [expr {$u1 + $margin}]
    set v1 [expr {$v1 + $margin}]
    # Neither end's box reaches this macro's
    if {max($x0, $x1) <= $u0 || min($x0, $x1) >= $u1 || max($y0, $y1) <= $v0 || min($y0, $y1) >= $v1} continue
    for {set step 1} {$step < 64} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
      if {$x > $u0 && $x < $u1 && $y > $v0 && $y < $v1} {
        return 1
      }
    }
  }
  return 0
}

# Outlines of the macros, found once a session
proc macro_boxes {} {
  global macro_boxes_found
  if {![info exists macro_boxes_found]} {
    set macro_boxes_found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set rect [$inst getBBox]
      lappend macro_boxes_found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $macro_boxes_found
}

# The tree builder stops short of clustering on a small gated net, so a leaf
# can drive registers across half the die, and it clusters sinks by distance
# alone, so a leaf can hold sinks on both sides of a macro or of the pinch
# between two. Each leaf net whose driver and register sinks span more than
# the wire bound has its sinks split into groups of the cluster diameter;
# the sinks that the driver sees past a macro (the straight line between
# them passing within the margin of a macro) form groups of their own. A
# buffer driver keeps the group nearest to it, and each other group gets a
# copy of the driver at its centre, fed from the driver's input net, so that
# the split adds no level to the tree and those registers are not clocked
# later than the rest; any other driver (a clock gate, the root) feeds a
# buffer at the centre of each group. The builder's dummy loads go with the
# nearest group.
proc split_wide_leaves {diameter wire_bound buffer macro_margin_um} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set others 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {([is_register $inst] && [[$iterm getMTerm] getName] eq "CLK") || [string match clkload* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {$driver eq "" || $others || [llength $sinks] < 2} continue
    lassign [$driver getLocation] driver_x driver_y
    set xs [concat $driver_x [lmap sink $sinks {lindex $sink 1}]]
    set ys [concat $driver_y [lmap sink $sinks {lindex $sink 2}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set near {}
    set behind {}
    foreach sink $sinks {
      if {[crosses_macro $driver_x $driver_y [lindex $sink 1] [lindex $sink 2] $macro_margin_um]} {
        lappend behind $sink
      } else {
        lappend near $sink
      }
    }
    set wide [expr {$span > [dbu $wire_bound]}]
    if {!$wide && (![llength $near] || ![llength $behind])} continue
    set groups {}
    set sides {}
    foreach part [list $near $behind] side {near behind} {
      if {![llength $part]} continue
      set parts [expr {$wide ? [sink_groups $part [dbu $diameter]] : [list $part]}]
      foreach group $parts {
        lappend groups $group
        lappend sides $side
      }
    }
    if {[llength $groups] < 2} continue
    # A buffer driver's copies hang on its input net
    set input_net ""
    if {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
    }
    # The driver keeps the nearest group on its side of any macro
    set kept -1
    if {$input_net ne ""} {
      set best {}
      set keep_side [expr {[llength $near] ? "near" : "behind"}]
      set index 0
      foreach group $groups side $sides {
        set x [mean [lmap sink $group {lindex $sink 1}]]
        set y [mean [lmap sink $group {lindex $sink 2}]]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$side eq $keep_side && (![llength $best] || $distance < $best)} {
          set best $distance
          set kept $index
        }
        incr index
      }
    }
    set index 0
    foreach group $groups {
      if {$index == $kept} {
        incr index
        continue
      }
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      set name "[$net getName]_split_$index"
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      if {$input_net ne ""} {
        place_buffer ${name}_buffer [[$driver getMaster] getName] $input_net $leaf $x $y
      } else {
        place_buffer ${name}_buffer $buffer $net $leaf $x $y
      }
      incr index
      incr added
    }
    puts [format "Clock leaf %s: %d sinks over %.1f um, %d past a macro, split into %d groups%s" [$net getName] \
      [llength $sinks] [microns $span] [llength $behind] [llength $groups] \
      [expr {$input_net ne "" ? ", copies of its driver on [$input_net getName]" : ", behind new buffers"}]]
    incr split
  }
  puts "Clock leaves split: $split, buffers added: $added"
  return $added
}

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree builder can leave a register that joined no cluster on a branch
# net among the leaf buffers (route-4: next_index[1]_reg, 96 um from its
# BUFx16f, 85.4 ps of clock slew at sign-off). Such registers farther than
# the reach from the driver get a leaf buffer of their own, one to each
# group within the cluster diameter, which puts them at the depth of the
# registers behind the other leaf buffers.
proc buffer_branch_registers {reach_um diameter buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set buffers 0
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[is_repeater $inst]} {
        incr buffers
      } elseif {[is_register $inst]} {
        lassign [$inst getLocation] x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach_um} {
          lappend far [list $iterm $x $y]
        }
      }
    }
    if {$buffers < 2 || ![llength $far]} continue
    set index 0
    foreach group [sink_groups $far [dbu $diameter]] {
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      set name "[$net getName]_branch_$index"
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      place_buffer ${name}_buffer $buffer $net $leaf $x $y
      incr index
      incr added
    }
    puts [format "Branch net %s: %d leaf buffers, %d registers beyond %.0f um, %d buffers added" \
      [$net getName] $buffers [llength $far] $reach_um $index]
  }
  puts "Registers on branch nets: $added leaf buffers added"
  return $added
}

# ----------------------------------------------------------------------------
# Clock leaves routed round a macro
# ----------------------------------------------------------------------------

# Box of a net's global-route guides, or of its pins
proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set box [box_join $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  return $box
}

proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set rect [[$iterm getInst] getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set box [box_join $box [list $x $y $x $y]]
  }
  return $box
}

proc box_join {box other} {
  if {![llength $box]} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

proc half_perimeter {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# A clock leaf whose global route spans more than twice its pins and 40 um
# more (by the box of its guides, and with by_wire by their summed length
# too) is routed round a macro. The sinks that lie behind a macro as seen
# from the driver, or past the corner of one, get copies of the driver at
# the centres of their groups within the cluster diameter, fed from the
# driver's input net, so that no leaf crosses the macro's corner. With
# apply 0 the leaves are listed only. Returns the count of split leaves.
proc split_detoured_leaves {by_wire margin_um tag {apply 1}} {
  global clock_cluster_diameter
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set route [guide_box $net]
    if {![llength $route]} continue
    set pins [pin_box $net]
    set limit [expr {2 * [half_perimeter $pins] + [dbu 40]}]
    set wire_length 0
    if {$by_wire} {
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        incr wire_length [expr {max([$rect dx], [$rect dy])}]
      }
    }
    if {[half_perimeter $route] <= $limit && $wire_length <= $limit} continue
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] dx dy
    set behind {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [[$iterm getInst] getLocation] x y
      if {[crosses_macro $dx $dy $x $y $margin_um]} {
        lappend behind [list $iterm $x $y]
      }
    }
    puts [format "%s: clock leaf %s routed over %.1f um x-plus-y (%.1f um of guides) for pins within %.1f um, %d sinks behind a macro" \
      $tag [$net getName] [microns [half_perimeter $route]] [microns $wire_length] [microns [half_perimeter $pins]] [llength $behind]]
    if {!$apply || ![llength $behind] || [llength $behind] == [llength [$net getITerms]] - 1} continue
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    # The sinks past a macro can lie on both sides of it (route-4: one
    # copy at x = 112.7 um drove sinks from 103 um to 144 um round the bin
    # queue), so they are grouped within the cluster diameter first
    set index 0
    foreach group [sink_groups $behind [dbu $clock_cluster_diameter]] {
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      set name "[$net getName]_eco[expr {$index ? "_$index" : ""}]"
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      place_buffer ${name}_buffer [[$driver_inst getMaster] getName] $input_net $leaf $x $y
      incr index
    }
    incr split
  }
  puts "$tag: detoured clock leaves split: $split"
  return $split
}
