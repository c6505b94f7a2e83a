# ============================================================================
# handoff.tcl  Abstract and netlists of the routed block
# ============================================================================

source flow/views.tcl

set handoff_db $build_dir/6_final.odb
if {[info exists ::env(HANDOFF_DB)]} {
  set handoff_db $::env(HANDOFF_DB)
}
set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $views_dir $work_dir

read_db $handoff_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work_dir/mrp_raw.lef

# The tool obstructs the whole outline on every layer that holds a shape,
# the implant layers and M9 too. Only the routing layers below the supply
# pin layer keep their obstruction. M9 holds nothing but the supply straps,
# which are pins, and an obstruction over them would keep the top from
# joining them.
set pin_level [[$tech findLayer $grid_pin_layer] getRoutingLevel]
set handle [open $work_dir/mrp_raw.lef]
set raw [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $raw section]} {
  error "no obstruction section in $work_dir/mrp_raw.lef"
}

set obstructions "\n  OBS\n"
set kept {}
set keep 0
foreach line [split [string range $raw [lindex $section 0] [lindex $section 1]] \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer [$tech findLayer $name]
    set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level}]
    if {$keep} {
      lappend kept $name
      append obstructions $line\n
    }
  } elseif {$keep && [regexp {^\s*RECT } $line]} {
    append obstructions $line\n
  }
}
append obstructions "  END\n"

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level && [$layer getName] ni $kept} {
    error "the abstract has no obstruction on [$layer getName]"
  }
}
puts "Abstract: obstructions on [join $kept {, }]"

set handle [open $views_dir/mrp.lef w]
puts -nonewline $handle [string replace $raw [lindex $section 0] [lindex $section 1] $obstructions]
close $handle

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic. The physical netlist keeps them
# with their supply connections, the logic netlist drops them.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr removed
  }
}
puts "Netlists: $removed of [llength [$block getInsts]] instances are physical only"

write_verilog -include_pwr_gnd $views_dir/mrp_physical.v
write_verilog -remove_cells $physical_masters $views_dir/mrp.v
