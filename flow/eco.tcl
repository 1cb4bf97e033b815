source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/clock_slew.tcl
set_thread_count $threads

# TWO ROUNDS
# This script serves two stages. The clock round (flow/clock.tcl sets
# eco_mode to clock) reads the routed database and its extraction, gives a
# clock net over its slew limit one more level and routes the changed nets
# again; it repairs no timing, so that the repair round after it times the
# new clock nets on their own extracted wires. The repair round (eco_mode
# full) reads the clock round's database and extraction.
if {![info exists eco_mode]} {
  set eco_mode full
}
set eco_input  [dict get {clock route full clock} $eco_mode]
set eco_output [dict get {clock clock full eco} $eco_mode]

read_db $build/$eco_input.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
set ::clock_tree_built 1
read_sdc_checked $func_sdc

# EXTRACTED TIMING
# The routed database's own extraction, read for each corner.
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$eco_input.spef
}
write_path_reports $eco_input
write_summary $reports/${eco_input}_summary.txt

set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts "ECO: setup $setup_wns ps at SS, hold $hold_wns ps at FF on $eco_input.odb ($eco_mode round)"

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

# The repair round runs unless ECO_REPAIR is 0, which writes the database
# with renamed nets only.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "ECO: repair round off, database written with renamed nets only"
  write_db $build/$eco_output.odb.tmp
  file rename -force $build/$eco_output.odb.tmp $build/$eco_output.odb
  exit 0
}

# SNAPSHOT
# Master, location and orientation of every cell, and the pins of every net,
# before repair, to find the cells and nets that the repair touches.
proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [inst_signature $inst]"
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
  dict set before_insts [$inst getName] [inst_signature $inst]
}
set protected {}

# Every edit below comes after the incremental global route opens, so that
# each new or changed net gets guides. r8's repair round made its clock
# level before, and one new net stayed open after routing.
global_route -start_incremental

# insert_buffer legalizes each new buffer with the detailed placer, which
# stops with a floating-point exception until it has run once in the
# session. The routed placement is legal, and a cell that this moved would
# count as changed below and have its nets routed again.
detailed_placement

# PORT BUFFERS
# Placement buffers the ports, so this finds nothing on a current database.
# A port that switches and still meets logic directly gets a buffer at its
# pin. The clocks meet the root buffers, and test_mode and scan_en are held
# in every mode.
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
  lappend protected $buffer
  incr port_count
}
puts "ECO: $port_count ports without a buffer of their own, buffered"

# CLOCK PIN SLEW
# See clock_slew.tcl. A net whose extracted slew is over a limit at any
# corner gets one more level, as in the tree stage. The tree and route stages
# judge on estimates, which read gate roots with 16 or 17 BUFx24 loads 14 to
# 31 ps low (runs r8 and f16), so the clock round can find such nets; the
# repair round after it then finds none.
set survey [clock_slew_survey $clock_slew_margin_extracted]
puts "ECO: clock slew on the routed extraction: [clock_slew_summary $survey $clock_slew_margin_extracted]"
set added [add_clock_slew_level [dict get $survey nets] [lindex [get_lib_cells */$clock_leaf_buffer] 0] \
  $clock_leaf_diameter_um $clock_leaf_sinks clkbuf_${eco_output}_slew]
foreach name $added {
  set buffer [get_cells $name]
  set_dont_touch $buffer
  lappend protected $buffer
}
puts "ECO: clock slew: [llength $added] buffers on [llength [dict get $survey nets]] nets"

# A clock round that changed nothing writes the routed database as it is.
if {$eco_mode eq "clock" && [llength $added] == 0 && $port_count == 0} {
  puts "ECO: clock round: nothing to change, routed database written as it is"
  write_db $build/$eco_output.odb.tmp
  file rename -force $build/$eco_output.odb.tmp $build/$eco_output.odb
  exit 0
}

# REPAIR
# Here hold is judged on the routed database's own extraction, which gave
# sign-off's hold figure exactly in r1, so the margin covers only the wires
# of new cells. The flow's margin, meant for estimated wires, took 2,010
# hold buffers on r1's database where this one takes 53.
# Electrical repair runs again after hold repair, since a hold buffer can
# be put on a net it is too weak to drive (r1: hold9597 drove 23.9 fF at a
# 567 ps slew).
# Nets that repair creates have no extracted parasitics, so they read as pin
# capacitance only: r2's hold11097 drove an 86 um scan net at 394 ps of slew
# at SS that the round read as 0.6 fF. The last electrical repair therefore
# judges every net on placement estimates, which on r2's ECO database flagged
# exactly that net (398.7 ps estimated against 394 ps extracted) and no other.
set eco_hold_margin_ps 5
keep_out_cells $repair_dont_use
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {$eco_mode eq "full"} {
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  estimate_parasitics -placement
  repair_design
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# global_connect skips dont_touch cells, which would leave the new buffers
# without supply pins.
foreach buffer $protected {
  unset_dont_touch $buffer
}

# LEGALIZE NEW AND RESIZED CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} continue
  if {[dict get $before_insts $name] eq [inst_signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[dict get $before_insts [$inst getName]] ne [inst_signature $inst]} {
    incr moved
  }
}
if {$moved} {
  stop_flow "$moved unchanged cells moved or flipped in legalization"
}
puts "ECO: [llength $locked] unchanged cells held in place"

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

# WIRES ENDING INSIDE A PIN
# The routed database keeps each wire split where the router's workers met,
# on the gcell grid. Where such a split lies on a pin's own shape and the
# pin's access point lies beyond that grid line, the ECO's router maps the
# wire's end to the pin but finds no access point inside its worker, and
# stops with DRT-1231 once it rips that net up near a new cell. Those nets
# are routed again from their access points, on their old guides.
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
puts "ECO: $split_nets untouched nets with a wire split on a pin shape, routed again"

global_route -end_incremental
global_connect

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $route_threads
detailed_route -output_drc $reports/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads

set violations 0
if {[file exists $reports/${eco_output}_drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/${eco_output}_drc.rpt]]
}
set f [open $reports/${eco_output}_drc_count.txt w]
puts $f "detailed routing violations after the ECO: $violations"
close $f
if {$violations} {
  puts "FLOW WARNING: $violations detailed routing violations after the $eco_mode round, see $reports/${eco_output}_drc.rpt"
}

write_db $build/$eco_output.odb.tmp
file rename -force $build/$eco_output.odb.tmp $build/$eco_output.odb
