# ============================================================================
# route.tcl  Detailed routing and fill
# ============================================================================

source flow/views.tcl
source flow/short_edge_keepout.tcl

read_physical
read_libraries
read_db $build_dir/5_1_grt.odb
set_routing

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The grid's short M2 and M3 edges keep the manual's distance from the
# wires (flow/short_edge_keepout.tcl)
add_short_edge_keepouts
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
remove_short_edge_keepouts
check_antennas -report_file $build_dir/reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filled after routing: with some 150,000 fill and decap cells in place, the
# router of run route-1 peaked at 46 GB of the machine's 47 at 14 threads
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/5_2_route.odb
