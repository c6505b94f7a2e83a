# ============================================================================
# final.tcl  Final database, DEF, netlist and reports
# ============================================================================

source flow/views.tcl

read_physical
read_libraries
read_db $build_dir/5_2_route.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $flow_sdc

# Verilog keeps instances and nets in one name space, so an instance that
# shares its name with a net (the clock taps name both alike) is renamed
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_to final_wires.txt {report_wire_length -net * -summary -detailed_route}
report_to final_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -digits 1
}
report_to final_area.txt {report_design_area}
report_to final_vt.txt {report_flavour_share}
save_layout_image $build_dir/reports/final.png
