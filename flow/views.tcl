# ============================================================================
# views.tcl  Kit and macro views for the OpenROAD stages
# ============================================================================

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc read_libraries {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Wire parasitics for placement, with the clock on M5 as the tree will be
proc set_parasitics {} {
  global platform_dir upper_layer_resistance clock_wire_layer
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
}

# Layers for the router, which routability-driven placement reads too
proc set_routing {} {
  global signal_layers clock_layers routing_layer_adjustment
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_layer_adjustment
}

proc dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc bank_index {name} {
  global bank_instance_regexp
  if {![regexp $bank_instance_regexp $name -> index]} {
    error "no bank index in macro instance $name"
  }
  return $index
}

# Macro instances of one master, in bank order where they carry an index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    set keyed {}
    foreach inst $found {
      lappend keyed [list [bank_index [$inst getName]] $inst]
    }
    set found {}
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend found [lindex $pair 1]
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_to {file script} {
  global build_dir
  set handle [open $build_dir/reports/$file w]
  puts $handle [uplevel 1 [list capture $script]]
  close $handle
}

# Share of each threshold-voltage flavour among the standard cells
proc report_flavour_share {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# Picture of the layout without the supply grid, which would hide the cells
proc save_layout_image {path} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path
}

# Output of a command as a string, also echoed to the log
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# Legalisation after repair. Where hold buffers crowd a small area the
# default reach of 500 sites is too short, so a second try reaches further.
proc legalize {} {
  global legal_reach
  if {[catch {detailed_placement} message]} {
    puts "Legalisation: $message, again with a reach of $legal_reach sites"
    detailed_placement -max_displacement $legal_reach
  }
}

# Port names of a pin-plan segment, with bus ranges written out in order
proc pin_plan_names {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  return $names
}

# Span of a pin-plan segment along its edge, in um
proc pin_plan_span {edge kind low high} {
  global bank_master
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  if {$kind eq "band"} {
    set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
    set band_low    [expr {[microns [$core yMin]] + $bank_height + 1.0}]
    set band_high   [expr {[microns [$core yMax]] - $bank_height - 1.0}]
    set length    [expr {$band_high - $band_low}]
    return [list [expr {$band_low + $low * $length}] [expr {$band_low + $high * $length}]]
  }
  set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
  return [list [expr {$centre + $low}] [expr {$centre + $high}]]
}
