# WIRES ENDING INSIDE A PIN
# The routed database keeps each wire split where the router's workers met,
# on the gcell grid. Where such a split lies on a pin's own shape and the
# pin's access point lies beyond that grid line, an ECO's router maps the
# wire's end to the pin but finds no access point inside its worker, and
# stops with DRT-1231 once it rips that net up near a new cell. Those nets
# are routed again from their access points. The released post-route stage
# carries its own copy of these procedures, since its script is frozen.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        MX   { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY   { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
      }
      lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [concat [[$decoder getLayer] getName] [lrange [$decoder getPoint] 0 1]]
    }
  }
  return $points
}

# Destroys the wire of every net split on one of its pin shapes and returns
# their count.
proc reroute_split_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y [dict create]
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set split_nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach iterm [$net getITerms] {
      lappend shapes {*}[pin_shapes $iterm]
    }
    set inside 0
    foreach point [wire_points $wire] {
      lassign $point layer px py
      if {!([dict exists $grid_x $px] || [dict exists $grid_y $py])} continue
      foreach shape $shapes {
        lassign $shape pin_layer x1 y1 x2 y2
        if {$pin_layer eq $layer && $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
          set inside 1
          break
        }
      }
      if {$inside} break
    }
    if {$inside} {
      odb::dbWire_destroy $wire
      incr split_nets
    }
  }
  return $split_nets
}
