# ============================================================================
# outline_check.tcl  Outline and utilization against the frozen floorplan
# ============================================================================

# The frozen outline is the one in the flow settings, so the outline trial
# overrides are dropped before they are read
foreach name {DIE_WIDTH DIE_HEIGHT} {
  if {[info exists ::env($name)]} {
    unset ::env($name)
  }
}
source flow/settings.tcl

set frozen_area [expr {$die_width * $die_height}]
set misses 0

proc result {passed item text} {
  global misses
  if {$passed} {
    puts [format "pass  %-34s %s" $item $text]
  } else {
    puts [format "MISS  %-34s %s" $item $text]
    incr misses
  }
}

proc stop {text} {
  puts "OUTLINE CHECK FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The outline is checked on both databases, and the starting utilization on
# the placed one
set final_db  build/mrp/6_final.odb
set placed_db build/mrp/3_place.odb
if {[info exists ::env(OUTLINE_DB)]} {
  set final_db $::env(OUTLINE_DB)
}
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}

proc open_block {path} {
  if {![file isfile $path]} {
    stop "no database $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Outline and areas of one database
# ----------------------------------------------------------------------------

proc check_database {label path} {
  global die_width die_height core_margin frozen_area max_aspect_ratio
  set block [open_block $path]
  set unit  [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  set width       [expr {[$die dx] / $unit}]
  set height      [expr {[$die dy] / $unit}]
  set area        [expr {$width * $height}]
  set core_width  [expr {[$core dx] / $unit}]
  set core_height [expr {[$core dy] / $unit}]
  set core_area   [expr {$core_width * $core_height}]
  set aspect      [expr {max($width, $height) / min($width, $height)}]
  set margin      [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin],
                             [$die xMax] - [$core xMax], [$die yMax] - [$core yMax]) / $unit}]

  puts "$label database $path"
  result [expr {abs($width - $die_width) < 0.5 / $unit && abs($height - $die_height) < 0.5 / $unit}] $label/die \
    [format "%.3f x %.3f um (frozen %.3f x %.3f um)" $width $height $die_width $die_height]
  result [expr {abs($area - $frozen_area) < 0.01}] $label/die_area \
    [format "%.1f um2 (frozen %.1f um2)" $area $frozen_area]
  result [expr {$aspect <= $max_aspect_ratio}] $label/aspect \
    [format "%.3f (at most %.2f)" $aspect $max_aspect_ratio]
  result [expr {$margin >= $core_margin - 0.5 / $unit}] $label/core \
    [format "%.3f x %.3f um, %.1f um2, smallest margin %.3f um (at least %.2f)" \
      $core_width $core_height $core_area $margin $core_margin]

  # Areas by kind. Fill holds the filler and decap cells (LEF class CORE
  # SPACER), taps the well taps (CORE WELLTAP), cells every other core cell.
  set areas [dict create macros 0.0 cells 0.0 taps 0.0 fill 0.0 other 0.0]
  set counts [dict create macros 0 cells 0 taps 0 fill 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {$type eq "CORE_SPACER"} {
      set kind fill
    } elseif {[string match CORE* $type]} {
      set kind cells
    } else {
      set kind other
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    dict incr counts $kind
  }
  foreach kind {macros cells taps fill other} {
    puts [format "info  %-34s %7d instances %10.1f um2" $label/area/$kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  result [expr {[dict get $counts other] == 0}] $label/instances \
    "[dict get $counts other] instances of no known kind"

  set used [expr {[dict get $areas macros] + [dict get $areas cells]}]
  set with_taps [expr {100.0 * ($used + [dict get $areas taps]) / $core_area}]
  puts [format "info  %-34s %.2f%% (macros, cells and taps over the core)" $label/utilization $with_taps]
  puts [format "info  %-34s %.2f%% (macros and cells)" $label/utilization_without_taps [expr {100.0 * $used / $core_area}]]
  puts [format "info  %-34s %.2f%% (macros, cells, taps and fill)" $label/utilization_with_fill \
    [expr {100.0 * ($used + [dict get $areas taps] + [dict get $areas fill]) / $core_area}]]
  return $with_taps
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set start_utilization [check_database placed $placed_db]
result [expr {abs($start_utilization - $target_utilization) <= $utilization_margin}] placed/start_utilization \
  [format "%.2f%% (target %.0f%% +- %.0f)" $start_utilization $target_utilization $utilization_margin]

if {[file normalize $final_db] ne [file normalize $placed_db]} {
  check_database final $final_db
}

if {$misses} {
  puts "OUTLINE CHECK FAIL: $misses misses"
  exit 1
}
puts "OUTLINE CHECK PASS"
