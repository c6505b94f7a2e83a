# ============================================================================
# mean_arrival.tcl  Mean clock arrival of the port budgets at one corner
# ============================================================================
#
# The port budgets of the functional constraints count from the register
# whose clock arrival is nearest the mean over the registers of each clock
# (at_mean_arrival of the sign-off helper). This session reads the routed
# database with the sign-off extraction of one corner and prints, for clk
# and axi_clk, the reference pin that the constraints chose and its rising
# clock arrival, as the integration notes give them.
#   MEAN_DB      routed database
#   MEAN_CORNER  SS, TT or FF
#   MEAN_SPEF    the corner's sign-off extraction
# A missing arrival or reference stops the session with an error.

source flow/views.tcl
source flow/handoff_libraries.tcl
source flow/clock_taps.tcl

set corner $::env(MEAN_CORNER)
read_corner_session $corner $::env(MEAN_DB) $::env(MEAN_SPEF) mean

foreach {clock budget} {clk core_arrival axi_clk axi_arrival} {
  set arguments [set $budget]
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    error "$budget has no reference pin: $arguments"
  }
  set pin [lindex $arguments [expr {$at + 1}]]
  if {[llength [get_pins $pin]] != 1} {
    error "$budget: reference pin $pin not found"
  }
  set arrival [clock_arrival [get_pins $pin] $corner $clock]
  puts [format "Mean arrival %s %s: %.1f ps at %s" $clock $corner $arrival [get_full_name [get_pins $pin]]]
}
