# ============================================================================
# floorplan.tcl  Outline, bank rows, channels, pins, taps and grid
# ============================================================================

source flow/views.tcl
source flow/channels.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $top_module

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is a whole number of sites wide. Its height is a whole number of
# rows that is also a whole number of M4 pitches, so that the north row of
# banks, flush with the core's top, keeps its pins on the M4 tracks.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
proc greatest_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu     [$site getHeight]
set pitch_dbu   [[[ord::get_db_tech] findLayer M4] getPitch]
set height_step [microns [expr {$row_dbu * $pitch_dbu / [greatest_divisor $row_dbu $pitch_dbu]}]]
set site_width  [microns [$site getWidth]]
set core_width  [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $height_step) * $height_step}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# Buffer 0 is the north row and buffer 1 the south row. In each pair the
# west bank is mirrored, so both banks turn their pin edge to one channel.
set banks [macros_of $bank_master]
if {[llength $banks] != 2 * $banks_per_row} {
  error "expected [expr {2 * $banks_per_row}] $bank_master instances, found [llength $banks]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

set pairs_per_row [expr {$banks_per_row / 2}]
set pair_width    [expr {2 * $bank_width + $channel_width}]
set pair_gap      [expr {($core_width - $pairs_per_row * $pair_width) / ($pairs_per_row + 1)}]
set row_bottoms   [list [expr {$core_top - $bank_height}] $core_bottom]

set channels {}
foreach bank $banks {
  set index [bank_index [$bank getName]]
  set row   [expr {$index / $banks_per_row}]
  set pair  [expr {($index % $banks_per_row) / 2}]
  set east  [expr {$index % 2}]
  set pair_left [expr {$core_left + $pair_gap + $pair * ($pair_width + $pair_gap)}]
  set pair_left [expr {round($pair_left / $site_width) * $site_width}]
  if {$east} {
    set x [expr {$pair_left + $bank_width + $channel_width}]
    set orient R0
  } else {
    set x $pair_left
    set orient MY
  }
  set y [lindex $row_bottoms $row]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
  if {!$east} {
    dict set channels "$row $pair" [list \
      [expr {$pair_left + $bank_width + $macro_halo}] $y \
      [expr {$pair_left + $bank_width + $channel_width - $macro_halo}] [expr {$y + $bank_height}]]
  }
}

# Bin queue against the south row at the centre, beside the scheduler
set queue [lindex [macros_of $queue_master] 0]
set queue_width [microns [[$queue getMaster] getWidth]]
set queue_x [expr {round(($core_left + $core_right - $queue_width) / 2 / $site_width) * $site_width}]
set queue_y [expr {$core_bottom + $bank_height + $queue_gap}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0

foreach macro [concat $banks [list $queue]] {
  $macro setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------

# Only the registers at a pair's bank pins, and the inverters between them and
# the pins, may sit in its channel
set block [ord::get_db_block]
dict for {key box} $channels {
  lassign $key row pair
  set name channel_${row}_${pair}
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set west [lindex $banks [expr {$row * $banks_per_row + 2 * $pair}]]
  set east [lindex $banks [expr {$row * $banks_per_row + 2 * $pair + 1}]]
  set members [lsort -unique [concat [bank_cells $west] [bank_cells $east]]]
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts "$name: [llength $members] cells at the pins of [$west getName] and [$east getName]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock enters at the centre of the south edge, where the tree's root
# is, on the M5 track nearest the centre. Like every pin it is the layer's
# minimum width: an even multiple of it breaks M5.W.3 of the kit's rules.
set centre_x [expr {($core_left + $core_right) / 2}]
set clock_pin_layer [lindex $pin_layers_vertical 0]
set clock_layer_db [[ord::get_db_tech] findLayer $clock_pin_layer]
set clock_grid   [[ord::get_db_block] findTrackGrid $clock_layer_db]
set clock_tracks [$clock_grid getGridX]
set clock_origin [lindex $clock_tracks 0]
set clock_step   [expr {[lindex $clock_tracks 1] - $clock_origin}]
set clock_x [microns [expr {$clock_origin + round(double([dbu $centre_x] - $clock_origin) / $clock_step) * $clock_step}]]
set clock_pin_width [microns [$clock_layer_db getWidth]]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -pin_size [list $clock_pin_width 0.2] -force_to_die_boundary

# Every other pin by the written plan, each centred on a track of its layer
set die_box [[ord::get_db_block] getDieArea]
set planned {}
foreach {edge layer kind low high items} $pin_plan {
  set names [pin_plan_names $items]
  lassign [pin_plan_span $edge $kind $low $high] start end
  set pitch [expr {($end - $start) / [llength $names]}]
  set grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set step   [expr {[lindex $tracks 1] - $origin}]
  set width  [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin plan names $name, which is no port"
    }
    set along [dbu [expr {$start + ($index + 0.5) * $pitch}]]
    set along [microns [expr {$origin + round(double($along - $origin) / $step) * $step}]]
    switch $edge {
      west  {set location [list 0 $along];                              set size [list $pin_length $width]}
      east  {set location [list [microns [$die_box xMax]] $along];      set size [list $pin_length $width]}
      south {set location [list $along 0];                              set size [list $width $pin_length]}
      north {set location [list $along [microns [$die_box yMax]]];      set size [list $width $pin_length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend planned $name
    incr index
  }
}

set unplanned {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name ni $planned && $name ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplanned $name
  }
}
if {[llength $unplanned]} {
  error "[llength $unplanned] ports have no place in the pin plan: [lrange $unplanned 0 9]"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on M1 and M2, straps on M5 and M6 over the band and the banks, and a
# mesh on M7 to M9 whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach {layer width} $rail_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -followpins
}
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The macros' supply pins are M4 bars, joined by the M5 straps above them
define_pdn_grid -name macros -macro -cells [list $bank_master $queue_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_to floorplan_area.txt {report_design_area}
write_db $build_dir/2_floorplan.odb
