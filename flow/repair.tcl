# ============================================================================
# repair.tcl  Repairs shared by global routing and the ECO round
# ============================================================================

# Upsizing steps for clock drivers whose sinks see too much slew
set clock_upsize {
  BUFx2_ASAP7_75t_L  BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L  ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L  ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L  ICGx4_ASAP7_75t_L
  ICGx1_ASAP7_75t_R  ICGx2_ASAP7_75t_R
  ICGx2_ASAP7_75t_R  ICGx3_ASAP7_75t_R
  ICGx3_ASAP7_75t_R  ICGx4_ASAP7_75t_R
}

# Every data input reaches the logic through one buffer beside its pin. Hold
# repair puts its delay cells ahead of some scan inputs' buffers and so leaves
# the port on logic; those get a buffer of their own again. Returns the count.
proc add_port_buffers {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  lassign $port_buffer_cell buffer_master buffer_in buffer_out
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk}} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[string match BUF* [$master getName]]} continue
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] port_buffer_$name]
    [$inst findITerm $buffer_in] connect $net
    [$inst findITerm $buffer_out] connect $buffered
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "Repair: $added input ports given their buffer again"
  return $added
}

# A clock driver whose register or macro clock pins see more than the target
# slew at the slow corner takes the next larger cell; one without a larger
# step is reported. Returns the count of upsized drivers.
proc upsize_clock_drivers {target_ps} {
  global clock_upsize
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target_ps} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
  }
  set upsized 0
  dict for {name slew} $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    if {[dict exists $clock_upsize $master]} {
      replace_cell $name [dict get $clock_upsize $master]
      puts [format "Repair: clock driver %s %s -> %s (sink slew %.1f ps)" $name $master [dict get $clock_upsize $master] $slew]
      incr upsized
    } else {
      puts [format "Repair: clock driver %s %s left as it is (sink slew %.1f ps)" $name $master $slew]
    }
  }
  return $upsized
}

# Hold in both modes in one session of mode func's constraints: scan_en is
# left free, and the scan inputs are timed as mode shift times them, from the
# mean register arrival. With both corners loaded, axi_clk takes the slow
# corner's latency up to its gate at the fast corner too, and the AXI4-Lite
# ports are timed from its registers, so paths from and to that clock show
# hold misses of up to 175 ps that each corner alone does not have; they are
# left to the hold repair of one corner after the tree and to sign-off.
proc time_hold_in_both_modes {} {
  unset_case_analysis [get_ports scan_en]
  set scan_inputs [get_ports scan_in*]
  unset_path_exceptions -from $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
  set_false_path -hold -to   [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk]
}
