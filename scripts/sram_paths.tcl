# ============================================================================
# sram_paths.tcl  Worst SRAM paths at one corner in one mode
# ============================================================================
#
# The SRAM macros have a typical view only, so every path that starts or
# ends at one of their pins is an estimate at each corner. This session
# writes the worst setup and hold path from the macros' outputs and to their
# data inputs, on one corner's sign-off extraction, so that those figures
# can be given apart from the rest of the block.
#   SRAM_DB      the routed layout
#   SRAM_CORNER  SS, TT or FF
#   SRAM_MODE    func or shift
#   SRAM_SPEF    the corner's sign-off extraction, or empty for the guides
#   SRAM_REPORT  the report to write

source flow/views.tcl
source flow/handoff_libraries.tcl

set corner $::env(SRAM_CORNER)
set mode   $::env(SRAM_MODE)
set layout $::env(SRAM_DB)
set spef   $::env(SRAM_SPEF)

# Mode shift is timed as sign-off times it, with every clock gate passing
if {$spef eq ""} {
  read_physical
}
foreach library [corner_libraries $corner $build_dir/views_work/liberty_sram_${corner}_$mode] {
  read_liberty $library
}
read_db $layout
set ::clock_tree_built 1

# Without an extraction the session times the guides of a global route
if {$spef ne ""} {
  set messages [capture {read_spef $spef}]
  if {[regexp -line {^\[WARNING.*$} $messages line]} {
    error "$spef does not fit $layout: $line"
  }
  read_sdc constraints/mrp_$mode.sdc
} else {
  set_parasitics
  set_routing
  read_sdc constraints/mrp_$mode.sdc
  estimate_parasitics -global_routing
  set spef "none, global-routing estimate"
}

# Macro pins
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 17} {
  error "[llength $macros] SRAM macros in $layout, 17 expected"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs  {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend inputs $pin
  }
}

# Worst path of each kind
set handle [open $::env(SRAM_REPORT) w]
puts $handle "# SRAM paths, mode $mode, corner $corner, $layout, extraction $spef"
foreach {kind delay direction pins} [list \
    "setup from SRAM outputs" max -from $outputs \
    "hold from SRAM outputs"  min -from $outputs \
    "setup to SRAM inputs"    max -to   $inputs \
    "hold to SRAM inputs"     min -to   $inputs] {
  set text [capture {report_checks -path_delay $delay $direction $pins -digits 2 -fields {}}]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $kind path in mode $mode at $corner"
  }
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  puts $handle [format "%-8s %-6s %-24s %9.2f ps  %s -> %s" $corner $mode $kind $slack $start $end]
}
close $handle
