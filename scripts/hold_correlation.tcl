# ============================================================================
# hold_correlation.tcl  Hold slack of every endpoint at FF, on one layout
# ============================================================================
#
# The hold sessions after the repair on the global route time the guides
# (the global-routing estimate); sign-off times the extracted layout. This
# session writes the FF hold slack of the worst path to each endpoint in
# mode func, on one of the two, so that scripts/hold_correlation.py can set
# them side by side (make -f flow/views.mk hold-correlation).
#   CORRELATION_DB      database: the final global route, or the routed layout
#   CORRELATION_SPEF    the FF sign-off extraction of the routed layout, or
#                       empty for the global-routing estimate on the guides
#   CORRELATION_REPORT  the report to write
# A warning on reading the extraction stops the session with an error.

source flow/views.tcl

read_physical
define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CORRELATION_DB)
set_parasitics
set_routing
set ::clock_tree_built 1
read_sdc $flow_sdc

set spef $::env(CORRELATION_SPEF)
if {$spef ne ""} {
  set messages [capture {read_spef $spef}]
  if {[regexp -line {^\[WARNING.*$} $messages line]} {
    error "$spef does not fit $::env(CORRELATION_DB): $line"
  }
  set source "extraction $spef"
} else {
  estimate_parasitics -global_routing
  set source "global-routing estimate"
}

set handle [open $::env(CORRELATION_REPORT) w]
puts $handle "# FF hold, mode func, $::env(CORRELATION_DB), $source"
puts -nonewline $handle [capture {
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -digits 2 -format end
}]
close $handle
