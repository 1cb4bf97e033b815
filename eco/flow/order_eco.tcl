source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/reroute.tcl
set_thread_count $threads

set base_build $::env(BASE_BUILD)
read_db $base_build/final.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports
set log [open $reports/order_eco.txt w]
proc note {text} {
  puts "ORDER ECO: $text"
  puts $::log $text
}

# SNAPSHOT
# Master, place and orientation of every released cell, and the pins of
# every net, to find what the ECO touches.
proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc is_fill {inst} {
  return [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]
}

set released [dict create]
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set released [$inst getName] [inst_signature $inst]
  }
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
note "released database $base_build/final.odb: [dict size $released] cells, [llength $fill] fill cells"

global_route -start_incremental

# EDIT HELPERS
# Every new cell and net is named order_eco_*, spare cells spare_*, and new
# registers as the resynthesized netlist names them.
set flavour L
set added {}
set cell_count 0
set net_count 0

# Instance names in the database escape their brackets.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    stop_flow "no cell $name in the released database"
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

proc new_net {} {
  set net [odb::dbNet_create $::block "order_eco_net_$::net_count"]
  incr ::net_count
  return $net
}

proc new_cell {master {name ""}} {
  if {$name eq ""} {
    set name "order_eco_$::cell_count"
    incr ::cell_count
  }
  set lib_master [$::db findMaster ${master}_ASAP7_75t_$::flavour]
  if {$lib_master eq "NULL"} {
    stop_flow "no master ${master}_ASAP7_75t_$::flavour"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lappend ::added $inst
  return $inst
}

# Port buffers and their nets are dont_touch, which also bars a new load.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# A gate on the given input nets, driving a new net that it returns.
proc gate {master inputs} {
  set inst [new_cell $master]
  dict for {pin net} $inputs {
    connect_pin [$inst findITerm $pin] $net
  }
  set out [new_net]
  [$inst findITerm Y] connect $out
  return $out
}

# The net after a port's input buffer, so the port keeps a single load.
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    stop_flow "port $name has [llength $iterms] loads, not its buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    stop_flow "port $name drives [[$buffer getMaster] getName], not a buffer"
  }
  return [pin_net $buffer Y]
}

proc register_output {name} {
  return [pin_net [find_inst $name] QN]
}

# A released register's output through a new buffer that stands beside the
# register, for registers whose released paths bind: the register then sees
# one small pin next to it instead of a new wire. In run o2 the core reset
# synchronizer's last stage drove the ECO's reset gate directly, and its
# released paths to the front set and a shrink lane's clock-gate enable lost
# 24.5 and 21.8 ps at SS (33.4 to 11.6 ps on the enable).
set anchored [dict create]
proc register_tap {name} {
  set flop [find_inst $name]
  set buffer [new_cell BUFx2]
  connect_pin [$buffer findITerm A] [pin_net $flop QN]
  set out [new_net]
  [$buffer findITerm Y] connect $out
  dict set ::anchored [$buffer getName] [$flop getName]
  return $out
}

# The source of a net through buffers, hold buffers and inverter pairs, as
# an instance name and a parity.
proc net_source {net} {
  set parity 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $driver A]
    } elseif {[regexp {^INV} $master]} {
      set net [pin_net $driver A]
      set parity [expr {!$parity}]
    } else {
      return [list [$driver getName] $parity]
    }
  }
}

# SCAN LINK
# Puts a new flop into a chain right after a released flop: the new flop
# takes the released flop's output as scan input, and the element that
# followed takes the new flop's output. Hold buffers on a scan link can also
# drive the released flop's functional loads, so the link's buffers move
# with it only where they serve the chain alone; otherwise the new flop
# drives the next scan input through copies of them.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      return [list $iterm 1 {}]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set out [pin_net $inst Y]
      lassign [scan_successor $out] deeper alone buffers
      if {$deeper eq ""} continue
      set loads [expr {[$out getITermCount] - 1 + [$out getBTermCount]}]
      if {$alone && $loads == 1} {
        return [list $iterm 1 {}]
      }
      return [list $deeper 0 [concat [list $master] $buffers]]
    }
  }
  return {"" 0 {}}
}

set link_buffers 0
proc link_after {previous flop} {
  set link [pin_net $previous QN]
  lassign [scan_successor $link] next alone buffers
  if {$next eq ""} {
    stop_flow "no scan successor after [$previous getName]"
  }
  set out [pin_net $flop QN]
  disconnect_pin $next
  foreach master $buffers {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] "order_eco_link_$::link_buffers"]
    lappend ::added $buffer
    incr ::link_buffers
    [$buffer findITerm A] connect $out
    set out [new_net]
    [$buffer findITerm Y] connect $out
  }
  connect_pin $next $out
  connect_pin [$flop findITerm SI] $link
  connect_pin [$flop findITerm SE] [pin_net $previous SE]
  note "scan: [$flop getName] after [$previous getName], before [[$next getInst] getName]/[[$next getMTerm] getName][expr {[llength $buffers] ? " through copies of $buffers" : ""}]"
}

# A new register on the clock leaf of a released neighbour, whose gated
# branch the register must share.
proc new_flop {name neighbour branch} {
  set clock [pin_net $neighbour CLK]
  set flop [new_cell SDFHx1 $name]
  connect_pin [$flop findITerm CLK] $clock
  [$flop findITerm QN] connect [new_net]
  link_after $neighbour $flop
  note "$name clocked by [$clock getName] beside [$neighbour getName]"
  if {![string match "*$branch*" [$clock getName]]} {
    stop_flow "$name: leaf net [$clock getName] is not on the $branch branch"
  }
  return $flop
}

# SHARED INPUTS
set test_mode [port_input test_mode]

# Reset as the synchronizer gives it: rst = !(test_mode ? raw : stage2).
proc domain_reset {raw_port sync} {
  set stage2 [register_tap $sync.stage2_q_reg]
  set released_stage [gate NOR2x1 [dict create A $::test_mode B $stage2]]
  return [gate AOI21x1 [dict create A1 $::test_mode A2 [port_input $raw_port] B $released_stage]]
}

set cfg_reset [domain_reset cfg_rst_n u_cfg_rst_sync]
set core_reset [domain_reset core_rst_n u_core_rst_sync]

# CTRL.ORDER (cfg_clk, CTRL's gated branch)
# The register loads only while CTRL is written or cfg is in reset. Its next
# state is the write data under byte strobe 0, or itself without it. The
# write data of bit 2 comes from NOISE bit 2's next state, which equals
# !rst & wdata[2] whenever the write address is CTRL.
set order_reg [new_flop reg_order_reg [find_inst {reg_cfa_phase[1]_reg}] ctrl_clk]
set order_n [pin_net $order_reg QN]
set order_q [gate INVx1 [dict create A $order_n]]

set held_n [register_output u_regs.w_held_reg]
set held_strobe [gate NOR2x1 [dict create A $held_n B [register_output {u_regs.w_strb_q[0]_reg}]]]
set strobe [gate AO21x1 [dict create A1 $held_n A2 [port_input {s_axi_wstrb[0]}] B $held_strobe]]
set keep [gate NOR2x1 [dict create A $cfg_reset B $strobe]]
set write_bit [pin_net [find_inst {reg_noise_read[2]_reg}] D]
set order_next [gate AO21x1 [dict create A1 $keep A2 $order_q B $write_bit]]
[$order_reg findITerm D] connect $order_next

# READ PATH
# A read of CTRL returns ORDER in bit 2, where the released read data had a
# constant 0. The read address is the held one or the port's, as the read
# channel takes it, and the read goes ahead with a held request or a fire.
set read_held_n [register_output u_regs.ar_held_reg]
set read_held [gate INVx1 [dict create A $read_held_n]]
set held_address {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend held_address [register_output "u_regs.ar_addr_q\[$bit\]_reg"]
}
set port_address {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend port_address [port_input "s_axi_araddr\[$bit\]"]
}
lassign $held_address h0 h1 h2 h3 h4 h5 h6 h7
lassign $port_address p0 p1 p2 p3 p4 p5 p6 p7
set held_low [gate AND4x1 [dict create A $h0 B $h1 C $h3 D $h4]]
set held_high [gate AND3x1 [dict create A $h5 B $h6 C $h7]]
set held_other [gate NAND2x1 [dict create A $held_low B $held_high]]
set held_ctrl [gate NOR2x1 [dict create A $held_other B $h2]]
set port_low [gate NOR3x1 [dict create A $p0 B $p1 C $p3]]
set port_high [gate NOR3x1 [dict create A $p4 B $p5 C $p6]]
set port_top [gate INVx1 [dict create A $p7]]
set port_ctrl [gate AND4x1 [dict create A $port_low B $port_high C $port_top D $p2]]
set read_ctrl [gate AO22x1 [dict create A1 $read_held A2 $held_ctrl B1 $read_held_n B2 $port_ctrl]]

set read_ready [gate NOR2x1 [dict create A [register_output u_regs.arready_q_reg] B $cfg_reset]]
set read_go [gate AO21x1 [dict create A1 [port_input s_axi_arvalid] A2 $read_ready B $read_held]]
set read_order [gate AND3x1 [dict create A $read_go B $read_ctrl C $order_q]]

set read_reg [find_inst {s_axi_rdata[2]_reg}]
set read_next [pin_net $read_reg D]
disconnect_pin [$read_reg findITerm D]
set read_merged [gate OR2x2 [dict create A $read_next B $read_order]]
[$read_reg findITerm D] connect $read_merged

# SHADOW SETS (core_clk)
# The front set takes ORDER with the frame's first beat and the back set at
# the priming pass, each on its own gated branch.
set front_reg [new_flop u_seq.front_order_reg [find_inst {ft_cfa_phase[1]_reg}] front_clk]
set front_next [gate NOR2x1 [dict create A $order_n B $core_reset]]
[$front_reg findITerm D] connect $front_next
set front_n [pin_net $front_reg QN]

set back_reg [new_flop back_order_reg [find_inst {back_noise_read[0]_reg}] back_clk]
set back_next [gate NOR2x1 [dict create A $front_n B $core_reset]]
[$back_reg findITerm D] connect $back_next
set back_n [pin_net $back_reg QN]

# COMPONENT SELECT
# Each output beat bit loads as AO21(!valid, own output, value), where the
# value is the clamped component already gated by valid. With ORDER = 1 the
# red and blue values trade places ahead of that AO21, 12 bits each.
set select_n [gate BUFx4 [dict create A $back_n]]
set select [gate INVx3 [dict create A $back_n]]
set valid_source ""

proc beat_value {bit} {
  set flop [find_inst "ob_data\[$bit\]_reg"]
  set next [pin_net $flop D]
  set driver ""
  foreach iterm [$next getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match AO21* [[$driver getMaster] getName]]} {
    stop_flow "ob_data\[$bit\]_reg: next state is not an AO21"
  }
  lassign [net_source [pin_net $driver A2]] own parity
  if {$own ne [$flop getName] || $parity != 1} {
    stop_flow "ob_data\[$bit\]_reg: AO21 A2 comes from $own (parity $parity), not the register"
  }
  lassign [net_source [pin_net $driver A1]] valid parity
  if {$::valid_source eq ""} {
    set ::valid_source [list $valid $parity]
  } elseif {$::valid_source ne [list $valid $parity]} {
    stop_flow "ob_data\[$bit\]_reg: AO21 A1 comes from $valid, not $::valid_source"
  }
  return [$driver findITerm B]
}

for {set bit 0} {$bit < 12} {incr bit} {
  set red_pin [beat_value [expr {$bit + 24}]]
  set blue_pin [beat_value $bit]
  set red [$red_pin getNet]
  set blue [$blue_pin getNet]
  disconnect_pin $red_pin
  disconnect_pin $blue_pin
  $red_pin connect [gate AO22x1 [dict create A1 $select A2 $blue B1 $select_n B2 $red]]
  $blue_pin connect [gate AO22x1 [dict create A1 $select A2 $red B1 $select_n B2 $blue]]
}
note "component select: 24 beat bits, hold term from $valid_source"

# HOLD ON THE NEW PATHS
# Timed with the released database's extraction and new nets at pin load,
# which is why this comes before placement.
# ORDER crosses from cfg_clk to the front set, and that path must keep at
# least the handed-off cfg_clk early window at FF. Hold buffers go on the
# new net into the front set until the margin holds.
# The pins that the edits moved are named in the released parasitics.
suppress_message STA 1651
read_spef -corner ss $base_build/views/$design.spef
read_spef -corner tt $base_build/views/$design.spef
read_spef -corner ff $base_build/views/$design.spef
set window_ps [dict get {1g06 23.5 1g2 22.9} $grade]
set hold_target_ps [expr {$window_ps + 15.0}]
set hold_cell HB4xp67_ASAP7_75t_R

proc hold_slack_ps {pin {through {}}} {
  set path [find_timing_paths {*}[expr {[llength $through] ? [list -through $through] : {}}] -to $pin -path_delay min -scenes ff]
  if {$path eq ""} {
    return 1e9
  }
  return [sta::time_sta_ui [$path slack]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stop_flow "[$net getName] has no driver"
}

# Hold buffers in front of the given load pins until the worst path through
# them to the endpoints reaches the target.
set hold_buffers 0
proc fix_hold {endpoints loads target_ps} {
  set pins [get_pins $endpoints]
  while {1} {
    set slack 1e9
    set through [get_pins $loads]
    foreach pin $pins {
      set slack [expr {min($slack, [hold_slack_ps $pin $through])}]
    }
    if {$slack >= $target_ps} break
    if {$::hold_buffers >= 24} {
      stop_flow "hold on $endpoints still $slack ps after 24 buffers in all"
    }
    set load_pins [get_pins $loads]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::hold_cell] 0] -load_pins $load_pins \
      -buffer_name order_eco_hold_$::hold_buffers -net_name order_eco_hold_net_$::hold_buffers]
    lappend ::added [sta::sta_to_db_inst $buffer]
    incr ::hold_buffers
  }
  note [format "hold at FF %.1f ps (target %.1f ps) on %s" $slack $target_ps [lindex $endpoints 0]]
}

set front_gate [[driver_of $front_next] getName]
set read_gate [[driver_of $read_merged] getName]
set select_gates [list [[driver_of $select_n] getName]/A [[driver_of $select] getName]/A]
set beat_pins {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend beat_pins "ob_data\[$bit\]_reg/D"
}
fix_hold {u_seq.front_order_reg/D} [list $front_gate/A] $hold_target_ps
fix_hold {back_order_reg/D} {back_order_reg/D} $hold_margin_ps
fix_hold {reg_order_reg/D} {reg_order_reg/D} $hold_margin_ps
fix_hold {s_axi_rdata\[2\]_reg/D} [list $read_gate/B] $hold_margin_ps
fix_hold $beat_pins $select_gates $hold_margin_ps
note "$hold_buffers hold buffers on the new paths"

set functional_cells [llength $added]

# SPARE GROUPS
# One group per 25 um square of standard-cell rows, where rows cover at
# least 40% of the square. The library has no MUX2, so the AO22 and one of
# the group's inverters make the 2:1 mux. Inputs, clock and scan pins are
# tied low through the group's own tie cell, and outputs stay open.
set tile_um 25.0
set tile [expr {round($tile_um * $dbu)}]
set core [$block getCoreArea]
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  for {set x [expr {[$box xMin] / $tile * $tile}]} {$x < [$box xMax]} {incr x $tile} {
    set overlap [expr {min([$box xMax], $x + $tile) - max([$box xMin], $x)}]
    if {$overlap <= 0} continue
    set key [list [expr {$x / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]]
    set sum [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : {0 0 0 0}}]
    lassign $sum area weight_x weight_y rows
    set area [expr {$area + double($overlap) * $height}]
    set weight_x [expr {$weight_x + double($overlap) * $height * (max([$box xMin], $x) + $overlap / 2.0)}]
    set weight_y [expr {$weight_y + double($overlap) * $height * ([$box yMin] + [$box yMax]) / 2.0}]
    dict set row_area $key [list $area $weight_x $weight_y [incr rows]]
  }
}

set spare_kinds {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI21x1 AO22x1 SDFHx1}
set spare_targets [dict create]
set spare_groups {}
set group 0
foreach key [lsort -dictionary [dict keys $row_area]] {
  lassign [dict get $row_area $key] area weight_x weight_y
  if {$area < 0.4 * $tile * $tile} continue
  set x [expr {round($weight_x / $area)}]
  set y [expr {round($weight_y / $area)}]
  set tie [new_cell TIELOx1 spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  dict set spare_targets $tie [list $x $y]
  set members [list $tie]
  set index 0
  foreach kind $spare_kinds {
    set inst [new_cell $kind spare_${group}_[string tolower [regsub {x[0-9p]+$} $kind {}]]_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $low
      }
    }
    dict set spare_targets $inst [list $x $y]
    lappend members $inst
    incr index
  }
  lappend spare_groups [list $group $members]
  incr group
}
note "spare groups: $group of [llength $spare_kinds] cells and a tie cell each"

# PLACEMENT
# Fill gives way: every fill cell is taken out, the released cells are
# locked, the new cells start at the centre of what they connect to and are
# legalized, and then each fill cell that no new cell overlaps goes back
# under its own name.
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}

proc connected_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set functional [lrange $added 0 [expr {$functional_cells - 1}]]
# A tap buffer starts on its register; the legalizer puts it beside it.
dict for {buffer flop} $anchored {
  dict set placed $buffer [dict get $placed $flop]
}
foreach pass {1 2 3} {
  foreach inst $functional {
    if {[dict exists $anchored [$inst getName]]} continue
    set centre [connected_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed [$inst getName] $centre
    }
  }
}
foreach inst $functional {
  if {![dict exists $placed [$inst getName]]} {
    stop_flow "[$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}
dict for {inst target} $spare_targets {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [inst_signature $inst]} {
    incr moved
  }
}
if {$moved} {
  stop_flow "$moved released cells moved or flipped in legalization"
}

set worst_move 0.0
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} continue
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set worst_move [expr {max($worst_move, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
note "legalized [llength $added] new cells, released cells unmoved, largest functional move [format %.1f $worst_move] um"

# FILL BACK
proc overlaps {box1 box2} {
  return [expr {[$box1 xMin] < [$box2 xMax] && [$box2 xMin] < [$box1 xMax] && [$box1 yMin] < [$box2 yMax] && [$box2 yMin] < [$box1 yMax]}]
}

set new_boxes {}
foreach inst $added {
  lappend new_boxes [$inst getBBox]
}
set restored 0
set displaced 0
foreach entry $fill {
  lassign $entry name master location orient
  set lib_master [$db findMaster $master]
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set hit 0
  foreach other $new_boxes {
    if {[overlaps $box $other]} {
      set hit 1
      break
    }
  }
  if {$hit} {
    odb::dbInst_destroy $inst
    incr displaced
  } else {
    incr restored
  }
}
note "fill: $restored cells back in place, $displaced displaced by new cells"

# CHECKPOINT
global_connect
check_placement
write_db $build/order_edit.odb.tmp
file rename -force $build/order_edit.odb.tmp $build/order_edit.odb

# REROUTE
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
set split_nets [reroute_split_nets $block]
note "nets to route: $rerouted changed or new, $split_nets split on a pin shape"

global_route -end_incremental
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $route_threads
detailed_route -output_drc $reports/order_eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads
set violations 0
if {[file exists $reports/order_eco_drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/order_eco_drc.rpt]]
}
note "detailed routing violations after the ECO: $violations"
if {$violations} {
  stop_flow "$violations routing violations after the ECO, see $reports/order_eco_drc.rpt"
}

# FILL GAPS
# Gaps that the new cells left open get fill of their own.
set fill_cells {}
foreach vt $place_vts {
  set tag [dict get $vt_suffix $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ORDER_ECO_FILL_ $fill_cells
global_connect
check_placement
check_supplies

# FIGURES
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
set new_cells [expr {[llength $added]}]
note "cells added: $new_cells ([expr {$new_cells - $spares}] functional and hold, $spares spare in $group groups), moved 0, removed 0 apart from fill"
set spare_map [open $reports/spare_cells.txt w]
puts $spare_map [format "%-6s %9s %9s  %s" group x_um y_um cells]
foreach entry $spare_groups {
  lassign $entry index members
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  puts $spare_map [format "%-6d %9.2f %9.2f  %d" $index \
    [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] [llength $members]]
}
close $spare_map
close $log

# WRITE
write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
