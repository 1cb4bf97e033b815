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
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/route.spef
}
write_path_reports route
write_summary $reports/route_summary.txt

set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts "ECO: setup $setup_wns ps at SS, hold $hold_wns ps at FF on the routed database"

# NET NAMES
# The scan stage gave each enable buffer and its output net one name, which
# a Verilog reader takes for a clash, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

# The repair round below stopped in detailed routing with DRT-1231 (pins
# of untouched nets left without an access point), so it runs only when
# ECO_REPAIR is 1.
if {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR))} {
  puts "ECO: repair round off, database written with renamed nets only"
  write_db $build/eco.odb.tmp
  file rename -force $build/eco.odb.tmp $build/eco.odb
  exit 0
}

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

# PORT BUFFERS
# Every port that switches meets a buffer first. The clocks already meet the
# root buffers, and test_mode and scan_en are held in every mode.
set port_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {core_clk cfg_clk test_mode scan_en}} continue
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {$buffered} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$port_count -net_name port_buffer_net_$port_count \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  incr port_count
}
puts "ECO: $port_count port buffers"

# CLOCK LEAVES
# A leaf net that reaches some of its sinks over long low-metal wire gives
# them a slow edge (up to 182 ps at TT where 60 ps is the limit). Those sinks
# get a buffer of their own, placed at their centre and fed from the leaf.
# The mean of the SS and FF slews stands for TT, which the flow does not load.
set clock_slew_max_ps 50.0
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {([get_property $pin slew_max] + [get_property $pin slew_min]) / 2.0}]
  if {$slew > $clock_slew_max_ps} {
    set leaf [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_sinks $leaf $pin
  }
}
set clock_buffer [lindex [get_lib_cells */BUFx12_ASAP7_75t_SL] 0]
set split_count 0
dict for {leaf pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  set buffer [insert_buffer -buffer_cell $clock_buffer -net [get_nets $leaf] -load_pins $pins \
    -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count -location [list $x $y]]
  set_dont_touch $buffer
  puts "ECO: [llength $pins] sinks of $leaf over $clock_slew_max_ps ps, split at ([format %.1f $x] [format %.1f $y])"
  incr split_count
}

# REPAIR
keep_out_cells $repair_dont_use
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_design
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
