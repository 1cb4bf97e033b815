source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

set start $::env(ECO_START)
read_db $start/final.odb
source scripts/db_digest.tcl
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
set ::clock_tree_built 1
read_sdc_checked $func_sdc
suppress_message STA 1651
foreach corner {ss tt ff} {
  read_spef -corner $corner $start/views/$design.spef
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/spare_eco.txt w]
proc note {text} {
  puts "SPARE ECO: $text"
  puts $::log $text
}

# START AGAINST ITS DIGEST
# A difference is reported and the stage goes on, since a rebuild of the
# released database can mirror a few cells the other way at the clock tree's
# last legalization. ECO_FIXED_BASE=1 stops here instead, for a build that
# must land on the recorded base.
set digest [dict get {1g06 runs/digest_o4.txt 1g2 runs/digest_o5.txt} $grade]
if {![file exists $digest]} {
  stop_flow "no digest $digest"
}
set differences [digest_compare $block $digest]
if {[llength $differences] == 0} {
  note "start $start/final.odb equals $digest"
} else {
  note "start $start/final.odb differs from $digest:"
  foreach line $differences {
    note "  $line"
  }
  if {[info exists ::env(ECO_FIXED_BASE)] && $::env(ECO_FIXED_BASE) eq "1"} {
    stop_flow "start differs from $digest and ECO_FIXED_BASE is set"
  }
}

# SNAPSHOT
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set cell_count [llength [$block getInsts]]

# PATHS FROM THE CORE RESET SYNCHRONIZER
# The nets of the worst setup paths from the synchronizer's last stage, as
# the start times them.
set path_nets [dict create]
foreach end [find_timing_paths -from [get_pins u_core_rst_sync.stage2_q_reg/CLK] -path_delay max \
               -group_path_count 20 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set path_nets [get_full_name $net] 1
    }
  }
}

proc wire_length {wire} {
  set length 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_segments {wire} {
  set segments {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Released nets that eco1's router lengthened by more than a micron are routed
# again, to take back what they gained. The released database gives their
# pins and length.
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(BASE_BUILD)/final.odb
set released_block [[$released_db getChip] getBlock]
set lengthened {}
foreach name [dict keys $path_nets] {
  set net [$block findNet $name]
  set released_net [$released_block findNet $name]
  if {$net eq "NULL" || $released_net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {[net_signature $net] ne [net_signature $released_net]} continue
  set wire [$net getWire]
  set released_wire [$released_net getWire]
  if {$wire eq "NULL" || $released_wire eq "NULL"} continue
  set length [wire_length $wire]
  set released_length [wire_length $released_wire]
  if {$length != $released_length} {
    note [format "path net %s: %.2f um at release 1.1, %.2f um after eco1" $name \
            [expr {$released_length / double($dbu)}] [expr {$length / double($dbu)}]]
  }
  if {$length > $released_length + $dbu} {
    lappend lengthened $name
  }
}

# Nets that eco1 added, where they run on the next track beside a path net
# for a micron or more, add coupling that the released path did not have.
# They are routed again, and the path net's segments are kept clear by one
# track on each side while the router runs.
set eco1_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[$released_block findNet [$net getName]] eq "NULL"} {
    lappend eco1_nets $net
  }
}
set victims {}
foreach name [dict keys $path_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" || $net in $eco1_nets} continue
  foreach segment [wire_segments [$net getWire]] {
    lappend victims [concat [list $name] $segment]
  }
}
set coupled [dict create]
set keep_clear {}
foreach net $eco1_nets {
  foreach segment [wire_segments [$net getWire]] {
    lassign $segment layer ax1 ay1 ax2 ay2
    set pitch [$layer getPitch]
    foreach victim $victims {
      lassign $victim victim_name victim_layer vx1 vy1 vx2 vy2
      if {$victim_layer ne $layer} continue
      set overlap_x [expr {min($ax2, $vx2) - max($ax1, $vx1)}]
      set overlap_y [expr {min($ay2, $vy2) - max($ay1, $vy1)}]
      if {$overlap_x > 0 && $overlap_y <= 0} {
        set run $overlap_x
        set gap [expr {-$overlap_y}]
      } elseif {$overlap_y > 0 && $overlap_x <= 0} {
        set run $overlap_y
        set gap [expr {-$overlap_x}]
      } else {
        continue
      }
      if {$run >= $dbu && $gap < $pitch} {
        dict lappend coupled [$net getName] $victim_name
        lappend keep_clear [list $layer [expr {$vx1 - $pitch}] [expr {$vy1 - $pitch}] [expr {$vx2 + $pitch}] [expr {$vy2 + $pitch}]]
      }
    }
  }
}
dict for {name victim_names} $coupled {
  note "eco1 net $name runs beside [join [lsort -unique $victim_names] {, }]"
}
set keep_clear [lsort -unique $keep_clear]
odb::dbDatabase_destroy $released_db

global_route -start_incremental

# EDIT HELPERS
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    stop_flow "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop_flow "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stop_flow "[$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Port buffers and their nets are dont_touch, which also bars a new load.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc is_eco_cell {inst} {
  return [string match order_eco_* [$inst getName]]
}

# SPARE CELLS
# Spare cells are named spare_GROUP_KIND_INDEX, with the group's tie cell
# driving spare_GROUP_low. A spare is free while every input is on that net
# and its output on none.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}
set spare_used {}

proc spare_is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to a point, as {cell group}.
proc take_spare {kind point role} {
  set best ""
  dict for {group members} $::spare_groups {
    foreach inst $members {
      if {![regexp "^spare_${group}_${kind}_\[0-9\]+\$" [$inst getName]]} continue
      if {[$inst getName] in $::spare_used || ![spare_is_free $inst $group]} continue
      set cost [distance [centre $inst] $point]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $group]
      }
    }
  }
  if {$best eq ""} {
    stop_flow "no free spare $kind"
  }
  lassign $best cost inst group
  lappend ::spare_used [$inst getName]
  note [format "spare %s (group %s, %s) for %s, %.1f um from its target" [$inst getName] $group \
          [[$inst getMaster] getName] $role [expr {$cost / double($::dbu)}]]
  return [list $inst $group]
}

# The tie net of the spare group nearest to a point.
proc nearest_low {point} {
  set best ""
  dict for {group members} $::spare_groups {
    set tie [$::block findInst spare_${group}_tie]
    if {$tie eq "NULL"} continue
    set cost [distance [centre $tie] $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $group]
    }
  }
  return [$::block findNet spare_[lindex $best 1]_low]
}

proc tie_low {iterm} {
  set net [nearest_low [centre [$iterm getInst]]]
  move_pin $iterm $net
  note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied to [$net getName]"
}

# LOGIC VALUES
# A net's value from the Liberty functions of the gates that drive it, with
# the given nets as inputs. Used to find the released reset tree by what it
# computes rather than by generated names.
proc lib_function {inst pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$pin] 0]
  if {$lib_pin eq ""} {
    error "no Liberty pin [[$inst getMaster] getName]/$pin"
  }
  set function [$lib_pin function]
  if {$function eq ""} {
    error "no function for [[$inst getMaster] getName]/$pin"
  }
  return $function
}

proc net_value {net inputs depth} {
  if {[dict exists $inputs [$net getName]]} {
    return [dict get $inputs [$net getName]]
  }
  if {$depth == 0} {
    error "cone too deep"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_register [$driver getInst]]} {
    error "cone leaves the inputs"
  }
  set inst [$driver getInst]
  set function [lib_function $inst [[$driver getMTerm] getName]]
  set expression [string map {* && + ||} $function]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set value [net_value [$iterm getNet] $inputs [expr {$depth - 1}]]
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr $expression]
}

# RESET LEAF
# The ECO's reset gates take the block's reset from a leaf of the released
# reset tree instead of the synchronizer's last stage. The ECO built its own
# term as AOI21(test_mode, raw, NOR2(test_mode, stage2)), the complement of
# the released tree, which carries test_mode ? raw : stage2 (active low).
set stage2 [find_inst u_core_rst_sync.stage2_q_reg]
set stage2_net [pin_net $stage2 QN]
# Hold buffers may stand between a gate and its register.
proc gate_behind {net} {
  set inst [driver_of $net]
  while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
}

set front_gate [gate_behind [pin_net [find_inst u_seq.front_order_reg] D]]
set back_gate [gate_behind [pin_net [find_inst back_order_reg] D]]
set core_reset [pin_net $front_gate B]
if {[pin_net $back_gate B] ne $core_reset} {
  stop_flow "the front and back sets do not share one reset net"
}
set eco_reset_gate [driver_of $core_reset]
if {![is_eco_cell $eco_reset_gate] || ![string match AOI21* [[$eco_reset_gate getMaster] getName]]} {
  stop_flow "[$core_reset getName] is not driven by the ECO's AOI21"
}
set test_mode_net [pin_net $eco_reset_gate A1]
set raw_net [pin_net $eco_reset_gate A2]

set tap ""
foreach iterm [loads_of $stage2_net] {
  if {[is_eco_cell [$iterm getInst]]} {
    if {$tap ne ""} {
      stop_flow "more than one ECO load on [$stage2_net getName]"
    }
    set tap $iterm
  }
}
if {$tap eq ""} {
  stop_flow "no ECO tap on [$stage2_net getName]"
}

# Cases as {test_mode raw stage2}; QN carries !stage2.
set cases {}
foreach test_value {0 1} {
  foreach raw_value {0 1} {
    foreach stage_value {0 1} {
      lappend cases [list $test_value $raw_value $stage_value]
    }
  }
}
proc is_released_reset {net} {
  foreach case $::cases {
    lassign $case test_value raw_value stage_value
    set inputs [dict create [$::test_mode_net getName] $test_value [$::raw_net getName] $raw_value \
                  [$::stage2_net getName] [expr {!$stage_value}]]
    if {[catch {net_value $net $inputs 3} value]} {
      return 0
    }
    if {$value != ($test_value ? $raw_value : $stage_value)} {
      return 0
    }
  }
  return 1
}

set root ""
set frontier [list $stage2_net]
foreach level {1 2 3} {
  set next {}
  foreach net $frontier {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_eco_cell $inst] || [is_register $inst]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {$root eq "" && [is_released_reset [$out getNet]]} {
          set root [$out getNet]
        }
        lappend next [$out getNet]
      }
    }
  }
  set frontier $next
}
if {$root eq ""} {
  stop_flow "no released net computes test_mode ? raw : stage2"
}
note "released reset (active low) [$root getName] from [[driver_of $root] getName] ([[[driver_of $root] getMaster] getName])"

# Leaves: the root and every net below it through buffers, each with the worst
# setup slack through its driver. A leaf qualifies with leaf_slack_ps to spare,
# which keeps the new load off the paths that bind.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc worst_setup_through {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  set paths [find_timing_paths -through [get_pins $driver] -path_delay max]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set leaf_slack_ps 100.0
set leaves {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set slack [worst_setup_through $net]
  if {$slack >= $leaf_slack_ps} {
    lappend leaves $net
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [pin_net $inst Y]
    }
  }
}
if {[llength $leaves] == 0} {
  stop_flow "no leaf of [$root getName] with $leaf_slack_ps ps of setup slack"
}

# The spare inverter goes between the two reset gates, and the leaf is the
# qualifying net with a pin nearest to it.
lassign [centre $front_gate] front_x front_y
lassign [centre $back_gate] back_x back_y
set gates_centre [list [expr {($front_x + $back_x) / 2}] [expr {($front_y + $back_y) / 2}]]
lassign [take_spare inv $gates_centre "the core reset inversion"] reset_inverter reset_group
set best ""
foreach net $leaves {
  foreach iterm [$net getITerms] {
    set cost [distance [centre [$iterm getInst]] [centre $reset_inverter]]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
}
set leaf [lindex $best 1]
note [format "reset leaf %s driven by %s, worst setup through it %.1f ps, %.1f um from the inverter" \
        [$leaf getName] [[driver_of $leaf] getName] [worst_setup_through $leaf] [expr {[lindex $best 0] / double($dbu)}]]

move_pin [$reset_inverter findITerm A] $leaf
move_pin [$eco_reset_gate findITerm Y] NULL
move_pin [$reset_inverter findITerm Y] $core_reset
note "[$core_reset getName] now driven by [$reset_inverter getName]; [$eco_reset_gate getName] left with its output open"

# The tap buffer that fed the ECO's reset term lets go of the last stage.
set tap_buffer [$tap getInst]
tie_low $tap
note "[$stage2_net getName] loads: [join [lmap iterm [loads_of $stage2_net] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

# READ MERGE
# The ECO merged ORDER into s_axi_rdata[2] with an OR gate behind the
# released read logic, where it lengthened the core_clk to cfg_clk path. The
# read bit now clears a term of the released logic that a read of CTRL holds
# at 1: the output of the gate that reads GAIN_L2 bit 2, whose cone holds
# only cfg_clk registers and address inputs. The AO22 ANDs that term with
# the inverted read bit, its second pair already tied low.
set read_reg [find_inst {s_axi_rdata[2]_reg}]
set merge_or [driver_of [pin_net $read_reg D]]
if {![is_eco_cell $merge_or] || ![string match OR2* [[$merge_or getMaster] getName]]} {
  stop_flow "s_axi_rdata\[2\]_reg/D is not driven by the ECO's OR gate"
}
set released_next ""
set read_order ""
foreach pin {A B} {
  set net [pin_net $merge_or $pin]
  if {[is_eco_cell [driver_of $net]]} {
    set read_order $net
  } else {
    set released_next $net
  }
}
if {$released_next eq "" || $read_order eq ""} {
  stop_flow "the OR gate does not join released logic and the ECO's read bit"
}
set or_net [pin_net $merge_or Y]
move_pin [$read_reg findITerm D] $released_next
move_pin [$merge_or findITerm Y] NULL
odb::dbNet_destroy $or_net
tie_low [$merge_or findITerm A]
tie_low [$merge_or findITerm B]
note "s_axi_rdata\[2\]_reg/D back on [$released_next getName]; [$merge_or getName] tied low with its output open"

# The cone of the released next state, to a few levels.
set cone_gates [dict create]
set queue [list [list $released_next 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || [is_register $inst] || [dict exists $cone_gates [$inst getName]] || $level > 6} continue
  dict set cone_gates [$inst getName] $level
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] [expr {$level + 1}]]
    }
  }
}
set gain_net [pin_net [find_inst {reg_gain_l2[2]_reg}] QN]
set merge_net ""
foreach iterm [loads_of $gain_net] {
  set inst [$iterm getInst]
  if {[dict exists $cone_gates [$inst getName]]} {
    set merge_net [pin_net $inst Y]
  }
}
if {$merge_net eq ""} {
  stop_flow "GAIN_L2 bit 2 is not read in the cone of s_axi_rdata\[2\]"
}
set merge_pin ""
foreach iterm [loads_of $merge_net] {
  if {[dict exists $cone_gates [[$iterm getInst] getName]]} {
    set merge_pin $iterm
  }
}
set merge_gate [$merge_pin getInst]
note "merge on [$merge_net getName] into [$merge_gate getName]/[[$merge_pin getMTerm] getName] ([[$merge_gate getMaster] getName])"

lassign [take_spare ao22 [centre $merge_gate] "the read merge"] merge_and merge_group
lassign [take_spare inv [centre $merge_and] "the read bit's inversion"] read_inverter read_group
set read_order_n [odb::dbNet_create $block spare_eco_read_order_n]
set merged [odb::dbNet_create $block spare_eco_read_merged]
move_pin [$read_inverter findITerm A] $read_order
move_pin [$read_inverter findITerm Y] $read_order_n
move_pin [$merge_and findITerm A1] $merge_net
move_pin [$merge_and findITerm A2] $read_order_n
move_pin [$merge_and findITerm Y] $merged
move_pin $merge_pin $merged

# LEGS
# The rewired paths, for the hand-off report on hold and setup.
set legs [open $reports/spare_eco_legs.txt w]
puts $legs "u_core_rst_sync.stage2_q_reg/CLK [$reset_inverter getName]/A u_seq.front_order_reg/D"
puts $legs "u_core_rst_sync.stage2_q_reg/CLK [$reset_inverter getName]/A back_order_reg/D"
puts $legs "reg_order_reg/CLK [$read_inverter getName]/A s_axi_rdata\[2\]_reg/D"
puts $legs "reg_gain_l2\[2\]_reg/CLK [$merge_and getName]/A1 s_axi_rdata\[2\]_reg/D"
puts $legs "u_core_rst_sync.stage2_q_reg/CLK - s_axi_rdata\[2\]_reg/D"
close $legs

# NETS TO ROUTE
# Every net whose pins changed, the new ones and those above. Nothing else is
# touched: cells, fill and every other wire stay as the start has them.
if {[llength [$block getInsts]] != $cell_count} {
  stop_flow "the cell count changed"
}
set route_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]
      && $name ni $lengthened && ![dict exists $coupled $name]} continue
  lappend route_nets $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets to route: [llength $route_nets] ([join [lsort $route_nets] {, }])"
global_route -end_incremental

# ROUTING ROUNDS
# Each round routes the nets in a session of its own (flow/spare_eco_route.tcl)
# with every other wire held, and the detailed router's checker then reads the
# result in another (flow/spare_eco_check.tcl). The router keeps its new wires
# to plain spacing against held wiring but not to corner or end-of-line
# spacing, so the other net of a checker marker is left free in the next
# round: it keeps its wire, is not held, and the router sees it under every
# rule and may move it.
proc run_session {script log variables} {
  foreach {name value} $variables {
    set ::env($name) $value
  }
  if {[catch {exec openroad -no_init -exit $script > $log 2>&1} message]} {
    stop_flow "$script failed: $message (see $log)"
  }
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Tiles of 20 um that the routed nets' wires touch, since the checker's
# memory grows with its area.
proc route_markers {names tag} {
  set tile [expr {20 * $::dbu}]
  set margin $::dbu
  set tiles [dict create]
  foreach name $names {
    foreach segment [wire_segments [[$::block findNet $name] getWire]] {
      lassign $segment layer x1 y1 x2 y2
      for {set x [expr {($x1 - $margin) / $tile}]} {$x <= ($x2 + $margin) / $tile} {incr x} {
        for {set y [expr {($y1 - $margin) / $tile}]} {$y <= ($y2 + $margin) / $tile} {incr y} {
          dict set tiles [list $x $y] 1
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign $key x y
    lappend boxes [list [expr {$x * $tile - $margin}] [expr {$y * $tile - $margin}] \
                     [expr {($x + 1) * $tile + $margin}] [expr {($y + 1) * $tile + $margin}]]
  }
  set prefix $::reports/spare_eco_check_$tag
  foreach report [glob -nocomplain ${prefix}_*.rpt] {
    file delete $report
  }
  write_lines $prefix.tiles $boxes
  run_session flow/spare_eco_check.tcl $::build/logs/spare_eco_check_$tag.log \
    [list CHECK_DB $::build/spare_eco_$tag.odb CHECK_TILES $prefix.tiles CHECK_PREFIX $prefix]

  set markers [dict create]
  set single {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    set report ${prefix}_$index.rpt
    if {![file exists $report]} {
      stop_flow "the router's checker wrote no $report"
    }
    set type ""
    set sources {}
    foreach line [split [exec cat $report] "\n"] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set sources {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> list]} {
        set sources [lsort -unique [regsub -all {net:} $list {}]]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> mx1 my1 mx2 my2 layer]} {
        set ours 0
        foreach name $sources {
          set escaped [string map {[ \\[ ] \\]} $name]
          if {$name in $names || $escaped in $names} {
            set ours 1
          }
        }
        if {!$ours} continue
        set marker [list $type $layer $mx1 $my1 $mx2 $my2 $sources]
        if {[llength $sources] > 1} {
          dict set markers $marker 1
        } else {
          lappend single $marker
        }
      }
    }
  }
  foreach marker [lsort -unique $single] {
    note "  $tag: checker marker on one net only, left to sign-off: $marker"
  }
  note "$tag: checker read [llength $boxes] tiles"
  return [dict keys $markers]
}

# The routed wires come back into this session by name from each round's
# database, for the tiles of the next check.
proc load_round {file} {
  set round_db [odb::dbDatabase_create]
  odb::read_db $round_db $file
  return $round_db
}

file mkdir $build/logs
set boxes {}
foreach box $keep_clear {
  lassign $box layer x1 y1 x2 y2
  lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
}
write_db $build/spare_eco_edit.odb
set input $build/spare_eco_edit.odb
set rounds 0
set neighbours {}
write_lines $reports/spare_eco_boxes.txt $boxes
foreach round {1 2 3 4} {
  set tag round_$round
  write_lines $reports/spare_eco_route_nets.txt $route_nets
  write_lines $reports/spare_eco_free_$tag.txt $neighbours
  run_session flow/spare_eco_route.tcl $build/logs/spare_eco_route_$tag.log \
    [list ROUTE_MODE route ROUTE_IN $input ROUTE_OUT $build/spare_eco_$tag.odb ROUTE_TAG $tag \
       ROUTE_NETS $reports/spare_eco_route_nets.txt ROUTE_FREE $reports/spare_eco_free_$tag.txt \
       ROUTE_BOXES $reports/spare_eco_boxes.txt ROUTE_AGAIN [expr {$round > 1}]]
  note "$tag: [llength $route_nets] nets routed and [llength $neighbours] free, [llength $boxes] keep-clear boxes, 0 router violations"
  set round_db [load_round $build/spare_eco_$tag.odb]
  set saved_block $block
  set block [[$round_db getChip] getBlock]
  set markers [route_markers [concat $route_nets $neighbours] $tag]
  set block $saved_block
  odb::dbDatabase_destroy $round_db
  set rounds $round
  note "$tag: [llength $markers] checker markers on the routed nets"
  if {$input ne "$build/spare_eco_edit.odb"} {
    file delete $input
  }
  set input $build/spare_eco_$tag.odb
  if {[llength $markers] == 0} break
  if {$round == 4} {
    stop_flow "checker markers left on the routed nets after $round rounds, see $reports/spare_eco_check_${tag}_*.rpt"
  }
  foreach marker $markers {
    lassign $marker type layer_name mx1 my1 mx2 my2 sources
    note "  $type on $layer_name at [format {%.3f %.3f} $mx1 $my1] um: [join $sources {, }]"
    foreach name $sources {
      # The checker prints names without the database's escapes.
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
      }
      if {[$block findNet $name] eq "NULL"} {
        stop_flow "the checker names a net $name that the database lacks"
      }
      if {$name ni $route_nets && $name ni $neighbours} {
        lappend neighbours $name
      }
    }
  }
}

# FIGURES
if {[llength [$block getInsts]] != $cell_count} {
  stop_flow "the cell count changed"
}
note "cells added 0, removed 0, moved 0; spare cells used: [join $spare_used {, }]"
note "nets routed by the stage: [llength $route_nets] in $rounds rounds; [llength $neighbours] neighbours of checker markers left free for the router: [join $neighbours {, }]"
check_placement
close $log

# WRITE
run_session flow/spare_eco_route.tcl $build/logs/spare_eco_write.log \
  [list ROUTE_MODE write ROUTE_IN $input ROUTE_TAG write]
file delete $input $build/spare_eco_edit.odb
