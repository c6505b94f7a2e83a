# ============================================================================
# synth.tcl  Yosys synthesis onto the ASAP7 cells
# ============================================================================

yosys -import
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/reports $build_dir/lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ABC maps onto the base flavour alone, since it would take SLVT wherever
# that is faster. Timing repair swaps to SLVT where a path needs it.
set map_libs {}
foreach lib [kit_libs $base_flavour SS] {
  set plain $build_dir/lib/[file tail [string map {.gz ""} $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend map_libs $plain
}
set seq_lib [lsearch -inline $map_libs *SEQ*]

foreach lib $slow_libs {
  read_liberty -lib $lib
}

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Each instance keeps a module of its own until mapping is done, so the cell
# counts come out by unit and no register is merged across units
if {$synth_keep_hierarchy} {
  read_slang --keep-hierarchy --top $top_module {*}$rtl_files
} else {
  read_slang --top $top_module {*}$rtl_files
}
hierarchy -check -top $top_module

# Arrays become one register per element before the memory passes can widen
# them, so that flip-flops keep the RTL's element names and the netlist can be
# matched register by register against the RTL
yosys proc
memory_map

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No adder map: ABC restructures the carry logic for delay
synth -top $top_module -noabc
opt_clean -purge

# Flip-flops take the names of the registers they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Clock gates and flip-flops
# ----------------------------------------------------------------------------

# Shared enables become clock gates. Their test enables are tied low here
# and joined to scan_en when the scan flip-flops go in.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $build_dir/lib/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

abc -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$port_buffer_cell
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

flatten
opt_clean -purge
check -assert
tee -q -o $build_dir/reports/synth_stat_flat.txt stat {*}$stat_args

write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
