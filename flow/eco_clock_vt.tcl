# ============================================================================
# eco_clock_vt.tcl  Clock buffers ahead of late port registers to SLVT
# ============================================================================
#
# Each listed clock buffer takes the SLVT cell of the same function and
# drive. The cells share their footprint and pins across threshold flavours,
# so no cell moves and no wire changes, and the layout's sign-off extraction
# still holds. ECO_INPUT and ECO_OUTPUT name the layouts, ECO_BUFFERS the
# file that lists the instances.

source flow/views.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

set handle [open $::env(ECO_BUFFERS)]
set names {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $handle

# Swap
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(ECO_INPUT)"
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} {
    error "$name is a $master, not an RVT or LVT cell"
  }
  set new [[ord::get_db] findMaster $fast]
  if {$new eq "NULL"} {
    error "no master $fast for $name"
  }
  $inst swapMaster $new
  puts "Swapped $name: $master -> $fast"
}
puts "Clock buffers swapped: [llength $names]"

write_db  $build_dir/$::env(ECO_OUTPUT).odb
write_def $build_dir/$::env(ECO_OUTPUT).def
write_verilog $build_dir/$::env(ECO_OUTPUT).v
