source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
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
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $::clock_leaf_diameter && [llength $sinks] <= $::clock_leaf_sinks) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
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

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, fed from
# the same net, so it sees the latency of a leaf without loading one. Three
# SRAMs on one leaf put 75 fF on it and their clocks 330 ps after the flops.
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

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $func_sdc
estimate_parasitics -placement
detailed_placement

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
report_clock_skew -setup -scenes ss > $reports/cts_skew_ss.rpt
report_clock_skew -hold -scenes ff > $reports/cts_skew_ff.rpt
write_path_reports cts
write_summary $reports/cts_summary.txt

write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb
