# ============================================================================
# mrp_shift.sdc  Scan shift mode constraints, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz on the core clock port. Every clock gate passes it
# through its test enable, so all registers shift on this one clock.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode: scan_en at 1 selects the scan inputs and opens every clock gate.
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so with scan_en held here the port budgets below would be measured on the
# ungated registers alone: in route-5 that mean lay some 90 ps after the mean
# of all registers that sign-off measures, and the flow's hold repair missed
# the AXI4-Lite inputs by that much. The flow's sessions set
# ::scan_en_free to 1 before reading this file and leave scan_en free;
# sign-off does not, and holds it at 1.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 2 ns each way, 20% of the shift period, on every clocked port
set scan_arrival [at_mean_arrival scan_clk]
set reset_ports  [get_ports {rst_core_n rst_axil_n}]
set clocked_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en rst_core_n rst_axil_n}} {
    lappend clocked_inputs $port
  }
}

set_input_delay  {*}$scan_arrival -max 2000 $clocked_inputs
set_input_delay  {*}$scan_arrival -min 0    $clocked_inputs
set_output_delay {*}$scan_arrival -max 2000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin feeds only the first stage of its synchronizer, so its delay
# is bounded to one core period and its hold is not checked
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
