# ============================================================================
# eco_route.tcl  Routing and fill of the ECO round
# ============================================================================
#
# The sessions of eco.tcl took the wires off the nets that they touched and
# listed them (ECO_TOUCHED, the lists' paths). This stage routes the whole
# block again, globally and in detail, on the round's placement (see below
# for why not the touched nets alone).
#
# ECO_ROUTE_INPUT and ECO_ROUTE_OUTPUT name the round's placed database and
# the routed one, without their extensions. With ECO_KEEP_CLOCK_GUIDES=1 the
# clock nets that the round did not touch keep the global-route guides of
# the input, so that their routes, and the clock arrivals that the round's
# sessions timed on the sign-off extraction, stay as they were (see below).
#
# The fill goes in after routing: with some 150,000 fill and decap cells in
# place, the router of a whole-die pass needed more than the machine's 47 GB
# at 8 threads and was stopped by the kernel.

source flow/views.tcl
source flow/short_edge_keepout.tcl

read_physical
read_libraries
set route_input  $::env(ECO_ROUTE_INPUT)
set route_output $::env(ECO_ROUTE_OUTPUT)
set keep_clock_guides [expr {[info exists ::env(ECO_KEEP_CLOCK_GUIDES)] && $::env(ECO_KEEP_CLOCK_GUIDES)}]
read_db $build_dir/$route_input.odb
set_routing
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set touched {}
foreach list $::env(ECO_TOUCHED) {
  set handle [open $list]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $handle
}

# Every net is routed again, from a new global route, and not only the
# touched ones. In eco-3 the router, kept to the touched nets, still ran its
# workers over the whole die at about 32 minutes a pass, left some 2,200
# markers after its second pass, and stopped in each of three tries on a pin
# without access point (DRT-1231) of a net that the round had not touched,
# in two of them more than 30 um from any changed cell. A full routing of
# the round's placement takes about as long as those three passes, and
# route-3 ran it to no markers with this router and these settings.
#
# A new global route moves clock routes too. In eco-4 (whose round kept no
# guides) one clock leaf of u_xbar.queue_row[9] was taken round the bin
# queue, 218 ps of slew at its sinks and a hold miss of 54.7 ps at FF, and
# the branch of the bank clock to banks 8 to 11 came out 23 ps slower than
# in route-3, a hold miss of 12.3 ps at their data pins, though the
# sessions had timed both on the sign-off extraction. With
# ECO_KEEP_CLOCK_GUIDES the untouched clock nets are routed in detail again
# along their old guides, which are saved here and put back after the
# global route.
set saved_guides {}
if {$keep_clock_guides} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved_guides [$net getName] $guides
    }
  }
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] touched nets listed; wires taken off all $destroyed routed signal and clock nets"
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/${route_output}_congestion.rpt

set restored 0
dict for {name guides} $saved_guides {
  set net [$block findNet $name]
  $net clearGuides
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper to_term
    set rect [odb::Rect]
    $rect init {*}$box
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "ECO: [dict size $saved_guides] untouched clock nets given back their $restored guides"

set start [clock seconds]
add_short_edge_keepouts
detailed_route -output_drc $build_dir/reports/${route_output}_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iteration -verbose 1
remove_short_edge_keepouts
puts "ECO: detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build_dir/reports/${route_output}_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/$route_output.odb
write_def $build_dir/$route_output.def
write_verilog $build_dir/$route_output.v
save_layout_image $build_dir/reports/$route_output.png
