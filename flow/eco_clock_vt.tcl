# ============================================================================
# eco_clock_vt.tcl  Clock cells of the clock ECO to their chosen flavours
# ============================================================================
#
# Each listed clock cell takes the cell of the same function and drive in
# the threshold flavour that the list gives (R, L or SL; SL where the line
# names none). The cells share their footprint and pins across flavours, so
# no cell moves and no wire changes, and the layout's extraction still
# holds. ECO_INPUT and ECO_OUTPUT name the layouts, ECO_BUFFERS the list,
# which flow/eco_clock_select.tcl writes.

source flow/views.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

set handle [open $::env(ECO_BUFFERS)]
set items {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend items $line
  }
}
close $handle

# Swap
foreach item $items {
  lassign [regexp -all -inline {\S+} $item] name flavour
  if {$flavour eq ""} {
    set flavour SL
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(ECO_INPUT)"
  }
  set master [[$inst getMaster] getName]
  if {$flavour ni {R L SL} || ![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" other]} {
    error "$name: no $flavour flavour of $master"
  }
  set new [[ord::get_db] findMaster $other]
  if {$new eq "NULL"} {
    error "no master $other for $name"
  }
  $inst swapMaster $new
  puts "Swapped $name: $master -> $other"
}
puts "Clock cells swapped: [llength $items]"

write_db  $build_dir/$::env(ECO_OUTPUT).odb
write_def $build_dir/$::env(ECO_OUTPUT).def
write_verilog $build_dir/$::env(ECO_OUTPUT).v
