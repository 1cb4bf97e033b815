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

# TREE
# Clock wires are estimated as M5, where they are routed, instead of the
# platform's average of all layers. The tree builder finds no layout for the
# dummy loads it picks from the second corner (CTS-0118), so it balances
# without them.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}$clock_clusters -repair_clock_nets -dont_use_dummy_load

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
detailed_placement
optimize_mirroring
check_placement
global_connect

# CHECKS
check_supplies
check_macros

# REPORTS
report_clock_latency -scenes ss > $reports/cts_latency_ss.rpt
report_clock_skew -setup -scenes ss > $reports/cts_skew_ss.rpt
report_clock_skew -hold -scenes ff > $reports/cts_skew_ff.rpt
write_path_reports cts
write_summary $reports/cts_summary.txt

write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb
