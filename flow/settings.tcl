# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

set design_name mrp
set top_module  mrp

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t

# LVT is the base flavour, SLVT is free for timing repair
set base_flavour  L
set fast_flavours {SL}

proc kit_libs {flavour corner {groups {AO INVBUF OA SEQ SIMPLE}}} {
  global lib_dir
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  set files {}
  foreach group $groups {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$suffix
  }
  return $files
}

proc kit_lef {flavour} {
  global lef_dir
  return $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# The RTL's clock gates and the port drivers are RVT cells
set cell_flavours [concat $base_flavour $fast_flavours]
set cell_lefs {}
foreach flavour [concat $cell_flavours R] {
  lappend cell_lefs [kit_lef $flavour]
}

# Macros have a typical view only, used at every corner
set bank_master  fakeram_256x64
set queue_master fakeram7_128x64
set macro_lefs   [list $lef_dir/$bank_master.lef $lef_dir/$queue_master.lef]
set macro_libs   [list $lib_dir/$bank_master.lib $lib_dir/$queue_master.lib]

# The kit's Liberty comes first: the first one read sets the units (ps, fF)
set slow_libs {}
set fast_libs {}
foreach flavour $cell_flavours {
  set slow_libs [concat $slow_libs [kit_libs $flavour SS]]
  set fast_libs [concat $fast_libs [kit_libs $flavour FF]]
}
set slow_libs [concat $slow_libs [kit_libs R SS {INVBUF SEQ}] $macro_libs]
set fast_libs [concat $fast_libs [kit_libs R FF {INVBUF SEQ}] $macro_libs]

# The platform bars the *xp* cells. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps      1000
set synth_driver         BUFx2_ASAP7_75t_L
set synth_load_ff        3.898
set synth_keep_hierarchy 1
set synth_dont_use       [concat $dont_use_cells SDF* ICG* DFFL* DHL* DLL* ASYNC*]
set clock_gate_cell      ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high_cell        {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell         {TIELOx1_ASAP7_75t_L L}
set port_buffer_cell     {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the synthesized area with scan at 52% utilization (macros,
# cells and taps over the core). DIE_WIDTH and DIE_HEIGHT in the environment
# override it for outline trials.
set die_width    255.0
set die_height   209.0
set core_margin  2.16
foreach {variable name} {die_width DIE_WIDTH die_height DIE_HEIGHT} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set target_utilization   52.0
set utilization_margin   2.0
set max_aspect_ratio     1.3

# Bank rows: buffer 0 north, buffer 1 south, four facing pairs each
set banks_per_row  8
set channel_width  10.0
set macro_halo     1.0
set queue_gap      2.0

# Bank index from the macro's instance name
set bank_instance_regexp {bank\D{0,3}(\d+)}

# Pins by interface: edge, layers and the span they take along the edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set pin_groups {
  west  {in_*}                                      band
  east  {out_* desc_*}                              band
  north {axil_*}                                    {-16 16}
  south {clk rst_core_n rst_axil_n scan_en scan_*}  {-10 10}
}

# Pin order handed to the neighbours. Each segment is evenly pitched and runs
# south to north on the west and east edges, west to east on the others. A
# band segment is given as fractions of the band between the bank rows, an
# edge segment in um from the centre; the clock sits at the south centre.
set pin_plan {
  west  M4  band    0.00  1.00  {in_data[0:127] in_valid in_ready in_keep[0:1] in_last in_data[128:255]}
  east  M4  band    0.00  0.33  {desc_data[0:31] desc_valid desc_ready desc_data[32:63]}
  east  M4  band    0.38  1.00  {out_data[0:63] out_valid out_ready out_keep[0:1] out_last out_spill out_data[64:127]}
  north M5  centre -16.0 16.0   {axil_awvalid axil_awready axil_awaddr[0:7] axil_wvalid axil_wready axil_wdata[0:31]
                                 axil_wstrb[0:3] axil_bvalid axil_bready axil_bresp[0:1] axil_arvalid axil_arready
                                 axil_araddr[0:7] axil_rvalid axil_rready axil_rdata[0:31] axil_rresp[0:1] axil_phase}
  south M5  centre -10.0 -0.5   {scan_in[0:15] rst_core_n rst_axil_n}
  south M5  centre  0.5  10.0   {scan_en scan_out[0:15]}
}
set pin_length 0.1

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net  VDD
set ground_net VSS

# layer width spacing pitch offset
set rail_straps {
  M1 0.018
  M2 0.018
}
set grid_straps {
  M5 0.120 0.072  5.40 0.300
  M6 0.288 0.096  5.40 0.513
  M7 0.544 0.224 21.60 2.000
  M8 1.600 0.400 21.60 4.000
  M9 1.600 0.400 21.60 4.000
}
set grid_pin_layer M9

# Cut pitches that keep pdngen's via arrays within the deck's spacing
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114

# The platform gives M8 and M9 no resistance; values of the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set flow_sdc      constraints/mrp_func.sdc
set shift_sdc     constraints/mrp_shift.sdc
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set clock_wire_layer M5
set routing_layer_adjustment 0.25

set place_density       0.62
set place_padding       0
set place_timing_driven 1
set scan_chains         16
set scan_excluded       {*sync_stage1*}
set scan_enable_fanout  24
set scan_enable_buffer  BUFx4_ASAP7_75t_L
set setup_margin_ps     0

# Repair splits nets above 32 loads. On route-2 the 94 slew misses sat on
# four select nets of the crossbar with 62 to 117 loads each, driven by one
# BUFx5 to BUFx10 within 20 um, which passed at global routing and grew
# past the limit once routed
set max_fanout          32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaf clusters of at most 12 sinks within 30 um. In route-2 a leaf of the
# free-running register clock drove 11 sinks over a long wire, 95 ps of slew
# at TT against the 60 ps limit, with a BUFx16f driver
set clock_cluster_size      12
set clock_cluster_diameter  30

# The builder stops dividing a net at 15 sinks a leaf and leaves small nets
# unclustered (the 22 free-running registers of clk_regs sat on two leaves
# 65 um x 94 um and 45 um x 82 um across). A leaf whose driver and sinks span
# more than the wire bound is split into groups of the cluster diameter.
set clock_leaf_wire_bound   80
set clock_leaf_buffer       BUFx4_ASAP7_75t_L
# A leaf also splits where its driver sees sinks past a macro, or through
# the 2 um gap between the bin queue and its neighbouring bank (the margin
# is the macros' halo). In route-3 and in eco-4 a leaf beside the bin queue
# was routed round it, in 195 um and 198 um of wire, with 249 ps of clock
# slew and 84 ps and 55 ps of hold misses at sign-off
set clock_macro_margin_um   1.0
# Clock gates are cloned before the tree where their registers stand in
# places that macros keep apart: sinks within the link distance, with no
# macro between them, form a place; a place of fewer sinks than the least
# group joins the nearest. The divider's gate, the source of axi_clk, is
# kept whole.
set clock_gate_link_um     15
set clock_gate_min_group   4
set clock_gate_keep        {*u_axi_gate*}
# Ungated port registers later than the mean of the port registers by more
# than half the port skew limit move to an earlier free-tree net nearby
set port_balance_bound_ps  25
set port_balance_reach_um  60
set port_balance_skip      {clk rst_core_n rst_axil_n scan_*}
set sram_branch_root    BUFx12_ASAP7_75t_L
set sram_branch_buffer  BUFx4_ASAP7_75t_L
set sram_clock_lead_ps  50
set legal_reach        {2000 400}
set sram_tap_reach      40
set sram_delay_buffer   BUFx2_ASAP7_75t_L
set sram_delay_step     25
set sram_delay_limit    12
set hold_margin_ps      5
set hold_buffer_percent 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set congestion_iterations 100

# Route-2's first detailed-routing pass left 43,135 markers, 26,168 of them
# on M2 (eolKeepOut, shorts and rechecks), and took 2 h 20 min at 12
# threads. Global routing gives M2 and M3 less capacity than the upper
# layers, so more of the signal wiring leaves the cell rows' pin layers.
# Over a bank M6 is the only horizontal layer that the router may use (the
# macros block M1 to M4), and it carries no cell pins. In route-8 the final
# global route overflowed by one over the east end of bank 11 (a row of
# gcells at y = 25.7 um, capacity 6, where a clock branch crosses the
# crossbar's operation data) and did not end; GRT-0704 proposed a smaller
# adjustment. M6 keeps 10% back.
set grt_layer_adjustments {M2 0.45 M3 0.35 M6 0.10}
# Repair after global routing, with margins for the sign-off extraction of
# the routed layout; slew and capacitance margins in percent. On route-2 the
# slew of the 94 pins that missed the limit grew by 9% to 52% (median 39%)
# from the global-route estimate to the extracted layout, so the slew margin
# is 52%
set clock_slew_target_ps  50
set grt_slew_margin       52
set grt_cap_margin        10
# Setup margin on the guides: in route-9 the one setup miss of signoff-10
# (u_sched.hist_level[1] to u_xbar.hist_return_digit[7], -4.1 ps) read
# +31.9 ps on the guides of 5_1_grt, 36.0 ps more than extracted, since its
# signal nets came out heavier routed than their guides; 45 ps is that
# error and 9 ps. The hold sessions on the guides keep it as well: in
# route-9 the last sessions took setup on the guides from +30.1 ps to
# +16.8 ps, since their hold repair kept setup at zero only
set grt_setup_margin_ps   45
set grt_hold_margin_ps    20
# At the slow corner the sessions on the guides keep a larger hold margin.
# In route-9 the 52 endpoints that missed hold at SS in signoff-10 (SRAM
# read data straight into bank_output registers, -7.0 ps) read 21.6 ps to
# 27.5 ps on the guides of 5_1_grt, and the endpoints that extract under
# 10 ps lose a median 28.5 ps and at most 29.7 ps from the guides to the
# extracted layout (the guides read the banks' clock-lead nets heavier than
# extracted, so the macro clock arrives earlier routed). 40 ps is that loss
# and 10 ps; on the guides of 5_1_grt 625 endpoints stood under 40 ps at SS,
# 608 of them bank_output registers. At the fast corner 15,424 endpoints
# stand under 30 ps, so the fast corner keeps 20 ps (its largest loss in
# holdcorr-2 was 23.8 ps, and signoff-10 gave +1.3 ps)
set grt_hold_margin_slow_ps 40
# The hold margin ahead of global routing covers the placement estimate's
# optimism. On route-2 the estimate stood above the extracted fast-corner
# slack by up to 19.4 ps at endpoints under 10 ps (15.4 ps at the 99th
# percentile), so 20 ps
set route_end_iteration   64
# Each flavour fills next to its own cells, since the implant must match
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
