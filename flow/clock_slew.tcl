# CLOCK PIN SLEW
# The functional SDC holds every pin on a clock path to 60 ps at TT and to
# 85 ps at SS and FF. The flow times all three corners in one session under
# one SDC, which then takes 85 ps, so the TT bar is not seen by the tree
# builder or by repair. The slews of clock buffer inputs are set by wire: on
# the tree's upper nets, which span up to 170 um, a pin reads nearly the same
# slew at TT as at SS, so 85 ps at SS does not keep a pin under 60 ps at TT.
# Here each corner's slew is judged against its own value.
set clock_slew_limits {tt 60.0 ss 85.0 ff 85.0}

# Margins on the limits by stage. Against r7's routed extraction, placement
# estimates with the trunk's wire read clock buffer inputs 7 ps high to 5 ps
# low, and global routes up to 20 ps high, so the tree stage aims 15% under
# the limits and routing and the repair round aim at them.
set clock_slew_margin_placement 0.85
set clock_slew_margin_groute    1.0
set clock_slew_margin_extracted 1.0
set clock_slew_rounds 3

# Worst transition at a pin at one corner, rise or fall, in picoseconds.
proc clock_pin_slew_ps {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scene max 0 4]
      if {![string is double -strict $value]} {
        error "no $corner slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# The nets of the clock network with their input pins, from each clock's
# source through clock buffers, inverters and clock gates.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no source port with a net"
      }
      lappend queue [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
    dict set nets $name [list $net $pins]
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# Worst slew of each corner over the clock network's input pins, and the
# count of pins over each corner's limit times the margin. Returns a dict
# with the nets over, the pin count and, for each corner, its worst pin.
proc clock_slew_survey {margin} {
  set over_nets {}
  set pin_count 0
  set worst [dict create]
  set over [dict create]
  foreach {corner limit} $::clock_slew_limits {
    dict set worst $corner [list 0.0 none]
    dict set over $corner 0
  }
  dict for {name entry} [clock_network_nets] {
    lassign $entry net pins
    set net_over 0
    foreach pin $pins {
      incr pin_count
      foreach {corner limit} $::clock_slew_limits {
        set slew [clock_pin_slew_ps $pin $corner]
        if {$slew > [lindex [dict get $worst $corner] 0]} {
          dict set worst $corner [list $slew [get_full_name $pin]]
        }
        if {$slew > $limit * $margin} {
          dict incr over $corner
          set net_over 1
        }
      }
    }
    if {$net_over} {
      lappend over_nets $net
    }
  }
  return [dict create nets $over_nets pins $pin_count worst $worst over $over]
}

proc clock_slew_summary {survey margin} {
  set words {}
  foreach {corner limit} $::clock_slew_limits {
    lassign [dict get $survey worst $corner] slew pin
    lappend words [format "%s worst %.1f ps at %s, %d over %.1f ps" [string toupper $corner] $slew $pin \
      [dict get $survey over $corner] [expr {$limit * $margin}]]
  }
  return "[dict get $survey pins] clock pins: [join $words {; }]"
}

# Groups of items {object x y} whose bounding box's width plus height is at
# most span and whose count is at most count, by halves across the longer
# side.
proc group_by_span {items span count} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $items] <= $count) || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_by_span [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                 [group_by_span [lrange $sorted $half end] $span $count]]
}

# A net with a pin over its limit gets one more level for all its loads: the
# loads are grouped by span, and each group gets a buffer halfway between the
# net's driver and the group's centre, so that the wire from the driver and
# the wire to the loads are each about half as long. Every load of the net
# passes one buffer more, so the net's loads stay balanced among themselves.
# Returns the names of the buffers inserted.
proc add_clock_slew_level {nets buffer_cell span count prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted {}
  foreach net $nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      puts "clock slew: [get_full_name $net] has no driving cell, left as it is"
      continue
    }
    set driver_box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
    set items {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      lappend items [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set groups [group_by_span $items $span $count]
    foreach group $groups {
      set x 0.0
      set y 0.0
      set pins {}
      foreach item $group {
        lassign $item pin item_x item_y
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
        lappend pins $pin
      }
      set x [expr {($driver_x + $x / [llength $group]) / 2.0}]
      set y [expr {($driver_y + $y / [llength $group]) / 2.0}]
      set index [incr ::clock_slew_buffers]
      # With a single load, insert_buffer takes names of its own.
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index -location [list $x $y]]]
      if {[$buffer getName] ne "${prefix}_$index"} {
        $buffer rename ${prefix}_$index
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend inserted ${prefix}_$index
    }
    puts [format "clock slew: %s (%d loads) gets a level of %d buffers" [get_full_name $net] [llength $items] [llength $groups]]
  }
  return $inserted
}
set ::clock_slew_buffers 0
