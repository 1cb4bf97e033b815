# Stage checks. Each one prints what it found and stops the run with a
# non-zero exit, so make and CI see the failure.

proc stop_flow {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

# SDC
# Read an SDC and stop on any STA warning or error while it is read, which
# is how an object that matches nothing shows.
proc read_sdc_checked {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  puts $messages
  set faults [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages]
  if {[llength $faults]} {
    stop_flow "$sdc: [expr {[llength $faults] / 2}] message(s) while reading, first: [lindex $faults 0]"
  }
  puts "FLOW CHECK: $sdc read without warnings"
}

# CONSTRAINED ENDPOINTS
proc check_constrained {report} {
  tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set file [open $report w]
  puts $file $messages
  close $file
  if {[regexp {\S} $messages]} {
    puts $messages
    stop_flow "check_setup is not clean, see $report"
  }
  puts "FLOW CHECK: every endpoint is constrained and every register clocked"
}

# MACROS
# Every macro FIXED, inside the core, on the manufacturing grid, with its
# pins on M4 tracks, in an orientation that keeps the pin edge upright, and
# overlapping no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set m4_pitch [[$tech findLayer M4] getPitchY]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    if {$y % $m4_pitch} {
      lappend faults "$name at y $y puts its M4 pins off track"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "  $fault"
    }
    stop_flow "[llength $faults] macro placement fault(s)"
  }
  puts "FLOW CHECK: [expr {[llength $boxes] / 2}] macros legally placed"
}

# SUPPLIES
# Every supply pin of every instance is on a net of its kind, and each net
# passes the grid check from the block pins down. The grid check needs legal
# rows, so a stage that leaves cells unlegalized checks the pins alone.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    stop_flow "[llength $faults] supply pin(s) unconnected"
  }
  if {!$grid} {
    puts "FLOW CHECK: every supply pin connected"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stop_flow "power grid check of $net: $message"
    }
  }
  puts "FLOW CHECK: every supply pin connected, VDD and VSS grids pass"
}
