# NOT RUN BY THE BUILD. Sourced only by eco/release_route.tcl, which the top's
# B ran up to the build of 3503b66; it stays in the tree with that script.
# NET PARTS (the top's B, eco/held_route.tcl)
# The connected parts of a net as its wire and its pins lay them out in the
# database: every segment and every via of its wire, and every pin of an
# instance or a port, is one item; a via joins its own boxes, a pin its own;
# two items join where boxes of theirs on one routing layer overlap or touch.
# A routed net whose pins all connect is one part. The router of the top's B
# once ended with no marker and two clock trunk nets open, and only the
# extraction of a later step showed it (runs/eco_tru_top.rst); this count
# finds such a net in the router's own session.

namespace eval net_parts {
  variable parent

  proc find {i} {
    variable parent
    while {[lindex $parent $i] != $i} {
      set up [lindex $parent [lindex $parent $i]]
      lset parent $i $up
      set i $up
    }
    return $i
  }

  proc unite {a b} {
    variable parent
    set a [find $a]
    set b [find $b]
    if {$a != $b} {
      lset parent $a $b
    }
  }

  # The boxes of a via placed at x y, on routing layers only: {layer x1 y1 x2 y2}.
  proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
  }

  # The boxes of an instance pin, in the die's coordinates.
  proc iterm_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set low [odb::Point]
        $low setX [$box xMin]
        $low setY [$box yMin]
        set high [odb::Point]
        $high setX [$box xMax]
        $high setY [$box yMax]
        $transform apply $low
        $transform apply $high
        set x1 [$low getX]
        set x2 [$high getX]
        set y1 [$low getY]
        set y2 [$high getY]
        lappend boxes [list [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
          [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
    }
    return $boxes
  }

  proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  # A list of {parts pins}: the net's connected parts among its pins and
  # wire, and its pin count. A pin without a box on a routing layer is an
  # error, as is a wire shape that cannot be read.
  proc count {net} {
    variable parent
    set items {}
    set pins 0
    foreach iterm [$net getITerms] {
      set boxes [iterm_boxes $iterm]
      if {![llength $boxes]} {
        error "net parts: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName] has no box on a routing layer"
      }
      lappend items $boxes
      incr pins
    }
    foreach bterm [$net getBTerms] {
      set boxes [bterm_boxes $bterm]
      if {![llength $boxes]} {
        error "net parts: port [$bterm getName] of [$net getName] has no box on a routing layer"
      }
      lappend items $boxes
      incr pins
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $itr begin $wire
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            if {$via eq "NULL"} {
              error "net parts: a via of [$net getName] without a definition"
            }
            lassign [$shape getViaXY] x y
            set boxes [via_boxes $via $x $y]
          } else {
            set box [$shape getBox]
            set boxes [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
          if {![llength $boxes]} {
            error "net parts: a shape of [$net getName] with no box on a routing layer"
          }
          lappend items $boxes
        }
      }
    }
    set parent {}
    set by_layer {}
    set i 0
    foreach boxes $items {
      lappend parent $i
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        dict lappend by_layer $layer [list $x1 $y1 $x2 $y2 $i]
      }
      incr i
    }
    # Sweep each layer by left edge: a box meets the later boxes whose left
    # edge is not right of its own right edge.
    dict for {layer boxes} $by_layer {
      set boxes [lsort -integer -index 0 $boxes]
      set n [llength $boxes]
      for {set a 0} {$a < $n} {incr a} {
        lassign [lindex $boxes $a] ax1 ay1 ax2 ay2 ai
        for {set b [expr {$a + 1}]} {$b < $n} {incr b} {
          lassign [lindex $boxes $b] bx1 by1 bx2 by2 bi
          if {$bx1 > $ax2} {
            break
          }
          if {$by1 <= $ay2 && $by2 >= $ay1} {
            unite $ai $bi
          }
        }
      }
    }
    set roots {}
    for {set j 0} {$j < $i} {incr j} {
      dict set roots [find $j] 1
    }
    return [list [dict size $roots] $pins]
  }

  # The nets among NETS that are open: two pins or more, and more than one
  # part (a net without a wire counts its pins' own parts: pins that touch
  # need no wire). Returns {name parts ...}.
  proc open_nets {nets} {
    set open {}
    foreach net $nets {
      lassign [count $net] parts pins
      if {$pins >= 2 && $parts > 1} {
        lappend open [$net getName] $parts
      }
    }
    return $open
  }
}
