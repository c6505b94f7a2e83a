# ============================================================================
# eco_route.tcl  Detailed routing and fill of the ECO round
# ============================================================================
#
# The fill goes in after routing here: with some 150,000 fill and decap cells
# in place, the router of a whole-die pass needed more than the machine's
# 47 GB at 8 threads and was stopped by the kernel.

source flow/views.tcl

read_physical
read_libraries
read_db $build_dir/6_eco_1_grt.odb
set_routing

detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog $build_dir/6_eco.v
save_layout_image $build_dir/reports/eco.png
