# ============================================================================
# short_edge_keepout.tcl  Keep-outs at the short edges of the grid's M2 and M3
# ============================================================================
#
# The technology LEF gives the router 18 nm of spacing on M2 and M3, but the
# ASAP7 Design Rule Manual ("M1-M3 Design Rules") wants 25 nm from an edge of
# 36 nm or less to any edge that it faces (tip-to-side) and 27 or 31 nm
# between two such edges (tip-to-tip). The supply grid's via stacks from M2
# to M5 leave M3 pads 80 to 90 nm wide and 28 to 34 nm tall, whose short
# edges the router's wires pass at 18 to 24 nm. Before detailed routing each
# grid shape on M2 and M3 that has such an edge gets an obstruction on its
# layer, grown by 13 nm, the difference for the widest of those rules
# (31 nm), across its short edges and along the layer's direction. Spacing
# to the obstruction then holds the wires at the manual's distance from the
# shape's short edges, and the tips of wires from its long ones.
# They are removed again once the router is done, so that no database or
# GDS after routing holds them.
#
# add_short_edge_keepouts   returns the number of obstructions made
# remove_short_edge_keepouts removes them (they are found by their layer
#                            and their place, since odb gives them no name)

namespace eval short_edge_keepout {
  variable layers {M2 M3}
  # Longest edge that counts as a tip, and the distance added beyond it
  variable tip_um  0.036
  variable grow_um 0.013
  variable made {}
}

# The grid's shapes on one layer: each wire, and at each via's place the
# box around that via's shapes on the layer (a stack from M2 to M5 puts two
# overlapping pads on M3 there). A via's box that lies inside a wire of the
# same extent across it (a pad on a rail) has no edge of its own and is left
# out; fewer obstructions keep the router's memory down.
proc short_edge_keepout::grid_boxes {block layer} {
  set wires {}
  set pads [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            if {[dict exists $pads "$x $y"]} {
              lassign [dict get $pads "$x $y"] a0 b0 a1 b1
              lassign $shape c0 d0 c1 d1
              set shape [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
            }
            dict set pads "$x $y" $shape
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend wires [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set across [dict create]
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    dict lappend across "y $y0 $y1" [list $x0 $x1]
    dict lappend across "x $x0 $x1" [list $y0 $y1]
  }
  set boxes $wires
  foreach shape [dict values $pads] {
    lassign $shape x0 y0 x1 y1
    set inside 0
    foreach {key low high} [list "y $y0 $y1" $x0 $x1 "x $x0 $x1" $y0 $y1] {
      if {![dict exists $across $key]} continue
      foreach span [dict get $across $key] {
        if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {$inside} break
    }
    if {!$inside} {
      lappend boxes $shape
    }
  }
  return $boxes
}

proc add_short_edge_keepouts {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set tip   [expr {round($short_edge_keepout::tip_um * [$tech getDbUnitsPerMicron])}]
  set grow  [expr {round($short_edge_keepout::grow_um * [$tech getDbUnitsPerMicron])}]
  set short_edge_keepout::made {}
  foreach name $short_edge_keepout::layers {
    set layer [$tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set count 0
    set boxes [short_edge_keepout::grid_boxes $block $layer]
    if {![llength $boxes]} {
      error "the supply grid has no shape on $name: the keep-outs would be none"
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      # The west and east edges are short when the box's height is a tip at
      # most, the south and north edges when its width is. The box grows
      # across its short edges, and along the layer's direction, from which
      # the tips of the router's wires come; never across a long edge that
      # lies along the layer's direction, which would close a track.
      set short_x [expr {($y1 - $y0) <= $tip}]
      set short_y [expr {($x1 - $x0) <= $tip}]
      if {!$short_x && !$short_y} continue
      set grow_x [expr {$short_x || !$vertical ? $grow : 0}]
      set grow_y [expr {$short_y || $vertical ? $grow : 0}]
      set keepout [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
      odb::dbObstruction_create $block $layer {*}$keepout
      lappend short_edge_keepout::made [list $name {*}$keepout]
      incr count
    }
    puts "short-edge keep-outs on $name: $count"
  }
  return [llength $short_edge_keepout::made]
}

proc remove_short_edge_keepouts {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach entry $short_edge_keepout::made {
    dict set wanted $entry 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $short_edge_keepout::made]} {
    error "removed $removed short-edge keep-outs of [llength $short_edge_keepout::made]"
  }
  puts "short-edge keep-outs removed: $removed"
  set short_edge_keepout::made {}
}
