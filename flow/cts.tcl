# ============================================================================
# cts.tcl  Clock tree, SRAM clock taps and timing repair
# ============================================================================

source flow/views.tcl
source flow/channels.tcl
source flow/clock_taps.tcl

read_physical
read_libraries
read_db $build_dir/3_place.odb
set_parasitics
set_routing
dont_use_cells
set_max_fanout $max_fanout [current_design]
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off first and
# hung on the register tree once it is built
set macro_clock_nets [detach_macro_clocks]

# A clock gate whose registers lie round a macro is cloned, one gate to
# each place, so that the tree builder does not move it onto the macro's
# edge or into a pocket between macros
clone_straddling_gates $clock_gate_link_um $clock_macro_margin_um $clock_gate_min_group $clock_gate_keep

# With axi_clk defined, the latency balancer finds no clk path to the AXI
# registers and delays the divider's gate by some 600 ps to match the rest.
# The tree is built with that gate as a plain clock gate, and the constraints
# are read again with axi_clk once it stands.
delete_generated_clock [get_clocks axi_clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
split_wide_leaves $clock_cluster_diameter $clock_leaf_wire_bound $clock_leaf_buffer $clock_macro_margin_um
buffer_branch_registers [expr {$clock_cluster_diameter / 2.0}] $clock_cluster_diameter $clock_leaf_buffer

# Clock buffers that CTS put in a bank channel stay there
join_channel_groups
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

hang_macro_clocks $macro_clock_nets $sram_clock_lead_ps
join_channel_groups
detailed_placement
estimate_parasitics -placement
report_to cts_macro_clocks.txt {report_macro_clocks $sram_clock_lead_ps}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $flow_sdc

# Shift paths get hold repair too: scan_en is left free here, and sign-off
# holds it in each mode
unset_case_analysis [get_ports scan_en]

# Ungated port registers at the far end of a long tree net
balance_port_registers $port_balance_bound_ps $port_balance_reach_um $port_balance_skip $clock_leaf_buffer

# Output ports that share a register's repeater with other loads get one of
# their own, before any hold repair
isolate_port_drivers $port_balance_skip
estimate_parasitics -placement

write_db $build_dir/4_1_tree.odb
report_to cts_clock_tree.txt {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_min_period
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Setup repair at both corners
# ----------------------------------------------------------------------------

# Hold is repaired in a session of its own with the fast corner alone. With
# both corners loaded, axi_clk carries the slow latency up to its gate at the
# fast corner too, and hold repair chases misses of some 250 ps that are 50 ps
# at that corner alone.
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
set cells_setup [llength [[ord::get_db_block] getInsts]]
join_channel_groups
legalize
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_to cts_timing.txt {
  puts "Cells added by setup repair: [expr {$cells_setup - $cells_before}]"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_clock_skew -setup -digits 1
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -fields {slew cap fanout} -digits 1
}
report_to cts_macro_clocks_final.txt {report_macro_clocks $sram_clock_lead_ps}
report_to cts_area.txt {report_design_area}

write_db $build_dir/4_2_setup.odb
