# ============================================================================
# place.tcl  Scan insertion, placement and timing repair
# ============================================================================

source flow/views.tcl
source flow/scan_swap.tcl
source flow/channels.tcl

read_physical
read_libraries
read_db $build_dir/2_floorplan.odb
set_parasitics
set_routing
dont_use_cells
set_max_fanout $max_fanout [current_design]

# A name in the constraints that matches nothing stops the flow
set sdc_text [capture {read_sdc $flow_sdc}]
if {[regexp -line {^.*(not found|no valid|matches no).*$} $sdc_text line]} {
  error "constraints: $line"
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

insert_scan_flops

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports leaves scan_en out, since case analysis holds it, so that
# one is buffered by hand
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer_cell 0]
insert_buffer -net [get_nets [[port_net scan_en] getName]] -buffer_cell [lindex $port_buffer_cell 0] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Each link port's register, and the buffer and inverter between them, is
# set in a row beside its pin, so that the evenly pitched pins give evenly
# spread registers. Ports that reach more than one register are left to the
# placer.
proc place_port_registers {} {
  global pin_plan
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set gap   [dbu 0.3]
  set moved 0
  foreach {edge layer kind low high items} $pin_plan {
    if {$edge ni {west east}} continue
    foreach name [pin_plan_names $items] {
      set bterm [$block findBTerm $name]
      set net   [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        set cells [cells_ahead $net 1]
      } else {
        set cells [cells_behind $net 2]
      }
      set registers 0
      foreach inst $cells {
        incr registers [is_register $inst]
      }
      if {$registers != 1} continue
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {$edge eq "west" ? [$core xMin] + $gap : [$core xMax] - $gap}]
      foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$edge eq "east"} {
          set x [expr {$x - $width}]
        }
        $inst setLocation $x $y
        incr moved
        if {$edge eq "west"} {
          set x [expr {$x + $width + $gap}]
        } else {
          set x [expr {$x - $gap}]
        }
      }
    }
  }
  puts "Port registers: $moved cells set beside their pins"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability-driven placement inflated the cells by up to 100% around the
# channels and then diverged (GPL-0307), so congestion is left to the router
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
place_port_registers

# Chains and the scan enable tree follow the placement, so their wires join
# neighbours
stitch_scan_chains $scan_chains
buffer_scan_enable $scan_enable_fanout $scan_enable_buffer

# Timing-driven placement starts again from there. It takes several times
# longer at this size, so CI leaves it out (TIMING_DRIVEN=0).
set timing_driven $place_timing_driven
if {[info exists ::env(TIMING_DRIVEN)]} {
  set timing_driven $::env(TIMING_DRIVEN)
}
if {$timing_driven} {
  global_placement -timing_driven -skip_initial_place \
    -density $place_density -pad_left $place_padding -pad_right $place_padding
  place_port_registers
}

# Global placement lets a few other cells into the fenced channels, which
# legalisation moves out
join_channel_groups
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

set failures {}

# Unconstrained endpoints, ports without delays, unclocked registers, loops
report_to place_check_setup.txt {check_setup -verbose}
# Findings that a bound covers are not failures: an asynchronous input has no
# input delay but a set_max_delay, and so has the synchronizer stage it feeds.
# Scan inputs are timed in shift mode and left out here.
proc bounded {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return [llength [find_timing_paths -from $ports -path_delay max]]
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  return [llength [find_timing_paths -to $pins -path_delay max]]
}

foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  foreach name [lrange $finding 1 end] {
    if {$name in {clk scan_en} || [string match */SI $name] || [bounded $name]} continue
    lappend failures "[lindex $finding 0]: $name"
  }
}
report_to place_unconstrained.txt {report_checks -unconstrained -group_path_count 20}

# Macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro outside the core: $name"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro off the manufacturing grid: $name"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro not fixed: $name"
  }
  foreach other $macros {
    if {$other eq $macro} break
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros overlap: $name and [$other getName]"
    }
  }
}

# Every supply pin on its net, and each net in one piece
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "[llength $failures] flow check failures after global placement"
}
puts "Flow checks after global placement: clean"

write_db $build_dir/3_1_global.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  exit
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
join_channel_groups
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_to place_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 1
}
report_to place_area.txt {report_design_area}
report_to place_vt.txt {report_flavour_share}
report_to place_cells.txt {report_cell_usage -verbose}

write_db $build_dir/3_place.odb
save_layout_image $build_dir/reports/place.png
