source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/clock_slew.tcl
set_thread_count $threads

read_db $build/place.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
read_sdc_checked $func_sdc
keep_out_cells $repair_dont_use

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. Their clock pins leave the net for the build and
# join the register tree at its nearest leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# CLOCK GATES
# The RTL's ICGx1 RVT took 44 ps at SS into the first buffer of its branch,
# and every gated sink pays it. A stronger SLVT twin is swapped in before the
# tree is built, so the tree balances with it.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# TREE
# The global router keeps every clock net that drives only buffers and gates
# on the clock layers, so the trunk is built and timed with the RC of M5 and
# M6. The leaves route on M2 and M3 and are sized for that in settings. The
# tree builder finds no layout for the dummy loads it picks from the second
# corner (CTS-0118), so it balances without them.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layers $clock_trunk_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer {*}$clock_clusters -repair_clock_nets -dont_use_dummy_load

# DELAY CHAINS
if {$clock_delay_buffer ne ""} {
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 1} {
      $inst swapMaster $delay_master
      incr swapped
    }
  }
  puts "cts: $swapped delay buffers with a single load take $clock_delay_buffer"
}

# LEAF SPLIT
# Gated branches of fewer than about 200 sinks get an H-tree without sink
# clusters, whose bottom nets can span 100 um. Each leaf wider than the leaf
# diameter is split by halves across its longer side, and every part but the
# first gets a copy of the leaf buffer, fed from the same net, so that the
# sinks keep their level.
proc sink_groups {sinks} {
  return [group_by_span $sinks $::clock_leaf_diameter $::clock_leaf_sinks]
}

proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

set dbu [$block getDbUnitsPerMicron]
set ::clock_leaf_diameter [expr {$clock_leaf_diameter_um * $dbu}]
set ::clock_leaf_sinks $clock_leaf_sinks
set split_count 0
set split_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    if {![string match clkbuf* [[$iterm getInst] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} continue
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} continue
  incr split_leaves
  set feed [[$inst findITerm A] getNet]
  $inst setLocation {*}[centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_count]
    set part [odb::dbNet_create $block clknet_split_$split_count]
    $part setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $part
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $part
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
puts "cts: $split_leaves leaves wider than $clock_leaf_diameter_um um or over $clock_leaf_sinks sinks split with $split_count more buffers"

proc leaf_nets {net} {
  set leaves {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set buffered 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  return [expr {$buffered ? $leaves : [list $net]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the net that
# feeds the nearest leaf buffer, so it sees the latency of a leaf without
# loading one. Three SRAMs on one leaf put 75 fF on it and their clocks
# 330 ps after the flops. The buffer's input wire can be long; the clock
# slew survey below gives its net a level where it is.
set index 0
dict for {pin root} $sram_clocks {
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [net_driver $best]
  if {[string match clkbuf* [$leaf_buffer getName]]} {
    set feed [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
  } else {
    set feed $best
    set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set pin_box [$pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk on clkbuf_sram_$index from [$feed getName]"
  incr index
}
global_connect

# ROW ENDS BESIDE MACROS
# See clock_row_end_um in settings. Rows are cut around each macro with its
# halo, so a row end lies within the halo plus half a micron of a macro.
proc clock_buffer_clash {buffers name x y width gap_x gap_y} {
  set centre [expr {$x + $width / 2}]
  dict for {other entry} $buffers {
    if {$other eq $name} continue
    lassign $entry inst other_x other_y other_width
    if {abs($other_y - $y) < $gap_y && abs($other_x + $other_width / 2 - $centre) < $gap_x} {
      return 1
    }
  }
  return 0
}

proc spread_row_end_clock_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set zone [expr {round($::clock_row_end_um * $dbu)}]
  set gap_x [expr {round($::clock_spacing_x_um * $dbu)}]
  set gap_y [expr {round($::clock_spacing_y_um * $dbu)}]
  set reach [expr {round(($::macro_halo + 0.5) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Row pieces by their lower edge, with whether a macro cuts each end.
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set west 0
    set east 0
    foreach macro $macros {
      lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
      if {$macro_y0 >= $y1 || $macro_y1 <= $y0} continue
      if {$macro_x0 >= $x1 && $macro_x0 - $x1 <= $reach} { set east 1 }
      if {$macro_x1 <= $x0 && $x0 - $macro_x1 <= $reach} { set west 1 }
    }
    dict lappend rows $y0 [list $x0 $x1 $west $east [[$row getSite] getWidth]]
  }
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set box [$inst getBBox]
      dict set buffers [$inst getName] [list $inst [$box xMin] [$box yMin] [$box getDX]]
    }
  }
  set moved 0
  set kept 0
  foreach name [lsort [dict keys $buffers]] {
    lassign [dict get $buffers $name] inst x y width
    if {![dict exists $rows $y]} continue
    set piece ""
    foreach candidate [dict get $rows $y] {
      lassign $candidate x0 x1
      if {$x >= $x0 && $x < $x1} {
        set piece $candidate
      }
    }
    if {$piece eq ""} continue
    lassign $piece x0 x1 west east site
    set near_west [expr {$west && $x - $x0 < $zone}]
    set near_east [expr {$east && $x1 - ($x + $width) < $zone}]
    if {!$near_west && !$near_east} continue
    if {![clock_buffer_clash $buffers $name $x $y $width $gap_x $gap_y]} continue
    # Inward along the row, one site at a time, to the first site clear of
    # both ends' zones and of every other clock buffer.
    set step [expr {$near_east ? -$site : $site}]
    set found ""
    set try [expr {$x0 + (($x - $x0) / $site) * $site}]
    while {$try >= $x0 && $try + $width <= $x1} {
      set in_zone [expr {($west && $try - $x0 < $zone) || ($east && $x1 - ($try + $width) < $zone)}]
      if {!$in_zone && ![clock_buffer_clash $buffers $name $try $y $width $gap_x $gap_y]} {
        set found $try
        break
      }
      incr try $step
    }
    if {$found eq ""} {
      incr kept
      puts "cts: $name stays at a row end beside a macro: no clear site in its row"
      continue
    }
    $inst setLocation $found $y
    dict set buffers $name [list $inst $found $y $width]
    incr moved
    puts [format "cts: %s moved %.2f um from a row end beside a macro" $name [expr {($found - $x) / double($dbu)}]]
  }
  puts "cts: $moved clock buffers moved from row ends beside macros, $kept without a clear site"
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $func_sdc
estimate_parasitics -placement
detailed_placement

# CLOCK PIN SLEW
# See clock_slew.tcl. Judged here on placement estimates with the trunk's
# wire, below the limits by the placement margin; every net over gets one
# more level, and a net of that level can get another in the next round.
set clock_slew_cell [lindex [get_lib_cells */$clock_leaf_buffer] 0]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  estimate_parasitics -placement
  set survey [clock_slew_survey $clock_slew_margin_placement]
  puts "cts: clock slew, round $round: [clock_slew_summary $survey $clock_slew_margin_placement]"
  if {![llength [dict get $survey nets]]} break
  set added [add_clock_slew_level [dict get $survey nets] $clock_slew_cell $clock_leaf_diameter_um $clock_leaf_sinks clkbuf_slew]
  puts "cts: clock slew, round $round: [llength $added] buffers on [llength [dict get $survey nets]] nets"
}
detailed_placement

spread_row_end_clock_buffers
detailed_placement
estimate_parasitics -placement
set survey [clock_slew_survey $clock_slew_margin_placement]
set clock_slew_line "after legalization: [clock_slew_summary $survey $clock_slew_margin_placement]"
puts "cts: clock slew $clock_slew_line"
if {[llength [dict get $survey nets]]} {
  puts "FLOW WARNING: clock pins over the placement margin after $clock_slew_rounds rounds; routing repairs again"
}

# TIMING REPAIR
# The hold delay cells are let in here, for the paths that need them.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Hold buffers go on nets they may be too weak to drive, so electrical repair
# follows them.
repair_design
detailed_placement
optimize_mirroring
check_placement
global_connect

# CHECKS
check_supplies
check_macros

# REPORTS
report_clock_latency -scenes ss > $reports/cts_latency_ss.rpt
report_cts -out_file $reports/cts_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set f [open $reports/cts_clock_slew.rpt w]
puts $f "clock pin slew before timing repair, placement estimates, $clock_slew_line"
puts $f "clock pin slew after timing repair: [clock_slew_summary [clock_slew_survey 1.0] 1.0]"
close $f
report_clock_skew -setup -scenes ss > $reports/cts_skew_ss.rpt
report_clock_skew -hold -scenes ff > $reports/cts_skew_ff.rpt
write_path_reports cts
write_summary $reports/cts_summary.txt

write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb
