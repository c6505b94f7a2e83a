# ============================================================================
# slvt_share.tcl  SLVT share of the standard cells of a database
# ============================================================================

# Logic cells count, tie cells included. Macros, taps, fill and decap cells
# are physical only, so they are counted in neither share nor total.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set limit_pct     25.0

proc verdict {passed text} {
  if {$passed} {
    puts "SLVT SHARE PASS: $text"
    exit 0
  }
  puts "SLVT SHARE FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and bar
# ----------------------------------------------------------------------------

set database build/mrp/6_final.odb
if {[info exists ::env(SLVT_DB)]} {
  set database $::env(SLVT_DB)
}
if {![file isfile $database]} {
  verdict 0 "no database $database"
}

# A bar from the environment may only tighten the specification's
if {[info exists ::env(SLVT_MAX_PCT)]} {
  set bar $::env(SLVT_MAX_PCT)
  if {![string is double -strict $bar] || $bar > $limit_pct} {
    verdict 0 "SLVT_MAX_PCT=$bar is not a number at or below the $limit_pct% limit"
  }
  set limit_pct $bar
}

if {[catch {read_db $database} message]} {
  verdict 0 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict 0 "$database holds no block"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

set flavours {}
set excluded {}
set unknown {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni $counted_types} {
    dict incr excluded $type
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr flavours $flavour
  incr total
}

puts "database $database"
puts [format "%-8s %8s %7s" Flavour Cells Share]
foreach flavour {L R SL SRAM} {
  if {![dict exists $flavours $flavour]} continue
  set count [dict get $flavours $flavour]
  puts [format "%-8s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "not counted:"
dict for {type count} $excluded {
  puts [format "  %-14s %7d" $type $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $unknown]} {
  verdict 0 "[llength $unknown] cells of no known flavour, e.g. [lrange [lsort -unique $unknown] 0 2]"
}
if {$total == 0} {
  verdict 0 "no standard cells in $database"
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
verdict [expr {$share <= $limit_pct}] \
  [format "%.2f%% SLVT (%d of %d standard cells), limit %.1f%%" $share $slvt $total $limit_pct]
