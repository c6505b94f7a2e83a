# ============================================================================
# handoff_model.tcl  Liberty timing model of the block at one corner
# ============================================================================

source flow/views.tcl
source flow/handoff_libraries.tcl

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top
set corner     $::env(HANDOFF_CORNER)
set spef       $::env(HANDOFF_SPEF)
set handoff_db $build_dir/6_final.odb
if {[info exists ::env(HANDOFF_DB)]} {
  set handoff_db $::env(HANDOFF_DB)
}
set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $views_dir $work_dir

foreach library [corner_libraries $corner $work_dir/liberty_model_$corner] {
  read_liberty $library
}
read_db $handoff_db

# Parasitics of another layout show as nets that the database lacks
set messages [capture {read_spef $spef}]
if {[regexp -line {^\[WARNING.*$} $messages line]} {
  error "$spef does not fit $handoff_db: $line"
}

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------

# The model is written from a copy of the functional constraints with two
# changes. The driving cell goes, because the model would count the clock
# port's driver into every arc. The AXI4-Lite clock goes too, because a
# model arc needs a clock defined on a port. Its registers are then clocked
# by clk through the divider's gate, on the same edges, and their ports get
# arcs to clk.
set handle [open constraints/mrp_func.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub {\ncreate_generated_clock [^\n]*\\\n[^\n]*\n} $constraints "\n" constraints
regsub -all {at_mean_arrival axi_clk} $constraints {at_mean_arrival clk} constraints
foreach word {set_driving_cell create_generated_clock axi_clk} {
  if {[regexp -line "^\[^#\]*$word" $constraints]} {
    error "constraints/mrp_func.sdc: $word is left in the copy for the timing model"
  }
}
set handle [open $work_dir/mrp_func_model.sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $work_dir/mrp_func_model.sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name mrp_$corner -cell_name mrp $work_dir/mrp_$corner.lib

# The model makes a signal input of every port, the supplies too. They are
# the abstract's power pins and leave the model.
set handle [open $work_dir/mrp_$corner.lib]
set model [read $handle]
close $handle
foreach net [list $power_net $ground_net] {
  set pattern [format {\n *pin\("%s"\) \{[^{}]*\}} $net]
  if {[regsub $pattern $model {} model] != 1} {
    error "the timing model has no single pin $net"
  }
}
set handle [open $views_dir/mrp_$corner.lib w]
puts -nonewline $handle $model
close $handle
