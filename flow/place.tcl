source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build/scan.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
read_sdc_checked $func_sdc
keep_out_cells $repair_dont_use
check_constrained $reports/place_check_setup.txt

# SCAN ENABLE LOADS
# The 13,200 enable loads leave the port through global placement and join
# the tree built on its result. Left on one net, they were timed and
# estimated again for every flop that the repair inside timing-driven
# placement resized.
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable_loads [[$enable_port getNet] getITerms]
foreach iterm $enable_loads {
  $iterm disconnect
}
[$enable_port getNet] setDoNotTouch 1

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer next to its pin, placed and routed
# with the rest. The clocks meet their root buffers at CTS. test_mode is held
# in every mode but gets one too, so the pin drives one short wire. The port
# nets are then kept from repair, which would otherwise remove the buffers.
proc place_at_pin {inst bterm} {
  set pin [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation \
    [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

# Ports whose net the repair inside global placement had already split keep
# that buffer, which is moved to the pin like the others.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {core_clk cfg_clk scan_en}} continue
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer_ -net_name port_buffer_net_
    puts "place: [$bterm getName] buffered by insert_buffer"
  }

  # insert_buffer gives the loads the port's old net, so the port's net is
  # read again: marked on the loads' side, it stopped timing repair after
  # global route (ODB-0373) where a clone or a new buffer had to join it.
  set net [$bterm getNet]
  place_at_pin [[lindex [$net getITerms] 0] getInst] $bterm
  $net setDoNotTouch 1
}

# SCAN ENABLE TREE
# Recursive bisection of the loads at the median of the wider side gives
# compact groups of nearly equal size. Each group gets a buffer at its
# centroid, and the levels repeat until the root at the pin drives no more
# than one group.
proc location_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set split [expr {[llength $loads] * ($groups / 2) / $groups}]
  return [concat [location_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
                 [location_groups [lrange $sorted $split end] $size]]
}

proc load_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

set enable_root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_root] scan_enable_root]
set enable_net [odb::dbNet_create $block scan_enable_root_net]
[$enable_port getNet] setDoNotTouch 0
[$enable_root findITerm A] connect [$enable_port getNet]
[$enable_port getNet] setDoNotTouch 1
[$enable_root findITerm Y] connect $enable_net
foreach iterm $enable_loads {
  $iterm connect $enable_net
}

set loads [lmap iterm $enable_loads {load_location $iterm}]
set level 0
while {[llength $loads] > [lindex $scan_enable_levels end 1]} {
  lassign [lindex $scan_enable_levels [expr {min($level, [llength $scan_enable_levels] - 1)}]] master_name size
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set count 0
  foreach group [location_groups $loads $size] {
    set buffer [odb::dbInst_create $block $master scan_enable_${level}_$count]
    set net [odb::dbNet_create $block scan_enable_${level}_net_$count]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [load_location [$buffer findITerm A]]
    incr count
  }
  puts "place: scan enable level $level, $count $master_name buffers for [llength $loads] loads"
  set loads $inputs
  incr level
}
place_at_pin $enable_root $enable_port
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
global_connect

# LEGALIZATION
# The legalizer takes a partial blockage for a hard one and spends most of
# an hour moving every cell out of the channels. Global placement has kept
# to the channel density by now, so the blockages turn soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_supplies
check_macros

# A net named like an instance stops Verilog readers.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    stop_flow "net [$net getName] has the name of an instance"
  }
}

# REPORTS
write_path_reports place
write_summary $reports/place_summary.txt

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
