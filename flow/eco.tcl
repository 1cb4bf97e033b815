source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build/route.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
set ::clock_tree_built 1
read_sdc_checked $func_sdc

# EXTRACTED TIMING
# The routed database's own extraction, read for each corner.
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}
write_path_reports route
write_summary $reports/route_summary.txt

set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
if {$setup_wns >= 0.0 && $hold_wns >= 0.0} {
  puts "FLOW CHECK: routed timing met, setup $setup_wns ps at SS, hold $hold_wns ps at FF; no ECO"
  write_db $build/eco.odb.tmp
  file rename -force $build/eco.odb.tmp $build/eco.odb
  exit 0
}
puts "ECO: setup $setup_wns ps at SS, hold $hold_wns ps at FF on the routed database"

# SNAPSHOT
# Placement and connectivity of every cell before repair, to find the nets
# that the repair touches.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
keep_out_cells $repair_dont_use
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# LEGALIZE NEW AND RESIZED CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} continue
  if {[dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE TOUCHED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
global_connect

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/eco_drc.rpt]]
}
if {$violations} {
  puts "FLOW WARNING: $violations detailed routing violations after the ECO, see $reports/eco_drc.rpt"
}

write_db $build/eco.odb.tmp
file rename -force $build/eco.odb.tmp $build/eco.odb
