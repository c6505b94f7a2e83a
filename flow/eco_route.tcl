# ============================================================================
# eco_route.tcl  Routing and fill of the ECO round
# ============================================================================
#
# The sessions of eco.tcl took the wires off the nets that they touched and
# listed them (ECO_TOUCHED, the lists' paths). Detailed routing routes those
# and keeps the wires of every other net.
#
# The fill goes in after routing: with some 150,000 fill and decap cells in
# place, the router of a whole-die pass needed more than the machine's 47 GB
# at 8 threads and was stopped by the kernel.

source flow/views.tcl

read_physical
read_libraries
read_db $build_dir/6_eco_1.odb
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

# Pins that an earlier try of this routing found without an access point
# (DRT-1231, on nets that the round had not touched): their nets lose their
# wires too and are routed again
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set handle [open $::env(ECO_ACCESS_PINS)]
  foreach pin_name [split [read $handle] \n] {
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "pin $pin_name without access point: no such instance"
    }
    set net [[$inst findITerm $mterm_name] getNet]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
    puts "ECO: net [$net getName] of pin $pin_name without access point routed again"
  }
  close $handle
}

# Global routing of the whole block gives every net guides that reach its
# pins as they now stand. Incremental global routing, with each touched net
# marked by reconnecting a pin, left guides that missed the pins of some
# changed clock nets, and detailed routing stopped on them (DRT-0222).
# Detailed routing keeps the wires of the nets that have them and routes
# the others.
set unrouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO: [dict size $touched] touched nets listed, $unrouted of them without wires"
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt

set start [clock seconds]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
puts "ECO: detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build_dir/reports/eco_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog $build_dir/6_eco.v
save_layout_image $build_dir/reports/eco.png
