# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

source flow/views.tcl
source flow/scan_swap.tcl

set placed_db    $::env(PLACED_DB)
set floorplan_db $::env(FLOORPLAN_DB)

read_db $placed_db
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set misses 0
proc result {passed item text} {
  global misses
  if {$passed} {
    puts [format "pass  %-28s %s" $item $text]
  } else {
    puts [format "MISS  %-28s %s" $item $text]
    incr misses
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Whether a cell's centre lies in a box {x1 y1 x2 y2} of database units
proc centre_in {inst box} {
  lassign $box x1 y1 x2 y2
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result [expr {$aspect <= $max_aspect_ratio}] outline/aspect \
  [format "%.2f x %.2f um, aspect %.3f (at most %.2f)" $width $height $aspect $max_aspect_ratio]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# At floorplan, with the area that the scan flip-flops will add, since the
# outline is set from the scan netlist. Cells, taps and macros over the core.
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set start_core  [$start_block getCoreArea]
set used 0.0
set scan_added 0.0
foreach inst [$start_block getInsts] {
  set used [expr {$used + [area_of $inst]}]
  set scan_name [scan_master_of [[$inst getMaster] getName]]
  if {$scan_name ne "" && ![scan_excluded [$inst getName]]} {
    set scan_master [$start findMaster $scan_name]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_added [expr {$scan_added + $scan_area - [area_of $inst]}]
  }
}
set core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set start_utilization [expr {100.0 * ($used + $scan_added) / $core_area}]
result [expr {abs($start_utilization - $target_utilization) <= $utilization_margin}] utilization/floorplan \
  [format "%.1f%% with %.0f um2 of scan (target %.0f%% +- %.0f)" $start_utilization $scan_added $target_utilization $utilization_margin]

set placed 0.0
foreach inst [$block getInsts] {
  set placed [expr {$placed + [area_of $inst]}]
}
puts [format "info  %-28s %.1f%%" utilization/placed [expr {100.0 * $placed / $core_area}]]

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

set banks [macros_of $bank_master]
result [expr {[llength $banks] == 2 * $banks_per_row}] macros/count "[llength $banks] $bank_master"

set previous_x ""
foreach bank $banks {
  set index [bank_index [$bank getName]]
  set row   [expr {$index / $banks_per_row}]
  set east  [expr {$index % 2}]
  set box   [$bank getBBox]
  set wanted [expr {$east ? "R0" : "MY"}]
  result [expr {[$bank getOrient] eq $wanted}] macros/orient/$index \
    "[$bank getOrient] ([expr {$east ? "east bank, N" : "west bank, FN"}] wanted)"
  if {$row == 0} {
    result [expr {[$box yMax] == [$core yMax]}] macros/flush/$index "north row, top at [microns [$box yMax]] um, core top [microns [$core yMax]]"
  } else {
    result [expr {[$box yMin] == [$core yMin]}] macros/flush/$index "south row, bottom at [microns [$box yMin]] um, core bottom [microns [$core yMin]]"
  }
  if {$index % $banks_per_row && $previous_x ne ""} {
    result [expr {[$box xMin] > $previous_x}] macros/order/$index "banks in index order from west to east"
  }
  set previous_x [$box xMin]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Each pair's channel holds its bank registers and nothing else
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
for {set row 0} {$row < 2} {incr row} {
  for {set pair 0} {$pair < $banks_per_row / 2} {incr pair} {
    set name  channel_${row}_${pair}
    set west  [[lindex $banks [expr {$row * $banks_per_row + 2 * $pair}]] getBBox]
    set east  [[lindex $banks [expr {$row * $banks_per_row + 2 * $pair + 1}]] getBBox]
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    result [expr {abs($gap - $channel_width) <= $site_width}] $name/width [format "%.2f um" $gap]

    set region [$block findRegion $name]
    result [expr {$region ne "NULL"}] $name/fence "exclusive region for the pair's registers"
    if {$region eq "NULL"} continue
    set group [lindex [$region getGroups] 0]

    set strangers {}
    set area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![centre_in $inst $channel]} continue
      if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
      if {[$inst getGroup] ne $group} {
        lappend strangers [$inst getName]
      }
      set area [expr {$area + [area_of $inst]}]
    }
    result [expr {![llength $strangers]}] $name/keep_out \
      "[llength $strangers] cells of other logic [lrange $strangers 0 2]"

    set outside {}
    foreach inst [$group getInsts] {
      if {![centre_in $inst $channel]} {
        lappend outside [$inst getName]
      }
    }
    result [expr {![llength $outside]}] $name/members \
      "[llength [$group getInsts]] bank registers, [llength $outside] outside [lrange $outside 0 2]"
    set channel_area [expr {[microns [expr {[$east xMin] - [$west xMax]}]] * [microns [expr {[$west yMax] - [$west yMin]}]]}]
    puts [format "info  %-28s %.1f%% of %.0f um2" $name/utilization [expr {100.0 * $area / $channel_area}] $channel_area]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {edge patterns span} $pin_groups {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
        set wanted_span $span
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set edge [edge_of $box $die]
      set layer [[$box getTechLayer] getName]
      set layers [expr {$edge in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
      set inside_span 1
      if {$wanted_span ne "band"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]
        set inside_span [expr {$x >= [dbu [lindex $wanted_span 0]] && $x <= [dbu [lindex $wanted_span 1]]}]
      }
      if {$edge ne $wanted || $layer ni $layers || !$inside_span} {
        lappend wrong "$name ($edge $layer)"
      }
    }
  }
}
result [expr {![llength $wrong]}] pins/sides "$checked pin shapes, [llength $wrong] off their edge, span or layer [lrange $wrong 0 3]"

# Pin plan: each segment's ports on their edge and layer, in the written
# order, at an even pitch to within one track
foreach {edge layer kind low high items} $pin_plan {
  set names [pin_plan_names $items]
  lassign [pin_plan_span $edge $kind $low $high] start end
  set pitch [expr {($end - $start) / [llength $names]}]
  set track [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set segment "pins/plan/$edge/[lindex $names 0]"
  set problems {}
  set previous ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set along [microns [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
    if {[edge_of $box $die] ne $edge || [[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name on [edge_of $box $die] [[$box getTechLayer] getName]"
    }
    if {$previous ne "" && abs($along - $previous - $pitch) > $track} {
      lappend problems [format "%s at %.3f um, %.3f um after the one before (pitch %.3f)" $name $along [expr {$along - $previous}] $pitch]
    }
    set previous $along
  }
  result [expr {![llength $problems]}] $segment \
    [format "%d pins on %s at %.3f um pitch, %d out of order, edge or layer %s" [llength $names] $layer $pitch [llength $problems] [lrange $problems 0 2]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

result [expr {$signal_layers eq {M2 M7} && [lindex $clock_layers 1] eq "M7"}] layers/settings \
  "signals $signal_layers, clock $clock_layers"

set high {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {!$supply && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach layer {M8 M9} {
      if {[$wire getLength [[ord::get_db_tech] findLayer $layer]] > 0} {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high]}] layers/upper "[llength $high] signal shapes on M8 or M9 [lrange $high 0 2]"

set supply_pins {}
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[llength $layers] && [lsort -unique $layers] eq $grid_pin_layer}] layers/supply_pins/$net \
    "[llength $layers] pins on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# The next scan input or the scan output, seen from a net through buffers
proc chain_step {net out_net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$net eq $out_net} {
      return [list end ""]
    }
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[string match {BUFx*} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list broken ""]
}

# A chain from its scan input to its scan output: the flip-flops in order,
# or the text of the break
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [chain_step $net $out_net] kind inst
    if {$kind eq "end"} {
      return $flops
    }
    if {$kind eq "broken"} {
      return "broken after [llength $flops] flip-flops at net [$net getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return "no end after [llength $flops] flip-flops"
}

set on_chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set traced [trace_chain $chain]
  if {[string match broken* $traced] || [string match "no end*" $traced]} {
    result 0 scan/chain/$chain $traced
    continue
  }
  lappend lengths [llength $traced]
  foreach inst $traced {
    dict incr on_chains [$inst getName]
  }
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![scan_excluded [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
set twice [llength [lmap {name count} $on_chains {if {$count > 1} {set name} else continue}]]
if {[llength $lengths]} {
  result [expr {[dict size $on_chains] == $scan_flops && !$twice}] scan/chains \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, [dict size $on_chains] of $scan_flops scan flip-flops on them"
}
result [expr {![llength $plain]}] scan/flops "[llength $plain] flip-flops without scan [lrange $plain 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
