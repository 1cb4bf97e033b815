source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

read_db $build/pdn.odb
read_corners $synth_vts
set_parasitics_model

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# SWAP TO SCAN FLOPS
# SDFH keeps the QN output of DFFHQN, so every functional connection carries
# over. A swapped flop is rebuilt under its own name.
set scan_enable [port_net scan_en]
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  set unscanned 0
  foreach pattern $unscanned_flops {
    if {[string match $pattern $name]} {
      set unscanned 1
    }
  }
  if {$unscanned} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set clock [pin_net $inst CLK]
  set data [pin_net $inst D]
  set output [pin_net $inst QN]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
puts "scan: [llength $flops] flops swapped, [llength $kept] left plain: $kept"
global_connect

# FIRST PLACEMENT
# Pins and chains follow the cells, so both are settled on a placement that
# ignores the pins, as the stitch needs only rough positions.
global_placement -skip_io -density $place_density
source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# CLOCK ROOTS
# Trace each flop's clock back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [pin_net $inst A]
    } else {
      break
    }
  }
  return ""
}

set domains {}
foreach flop $flops {
  set root [clock_root [$flop findITerm CLK]]
  if {$root eq ""} {
    error "scan: [$flop getName] has no clock port upstream"
  }
  dict lappend domains $root $flop
}

# CHAIN ORDER
# A serpentine over the first placement, one domain after the other, so a
# chain changes clock tree at most once.
set stripe_height 5.0
proc serpentine {flops} {
  set dbu [$::block getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {int($y / ($::stripe_height * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set order {}
foreach root [lsort [dict keys $domains]] {
  lappend order {*}[serpentine [dict get $domains $root]]
}
set flop_root {}
dict for {root members} $domains {
  foreach flop $members {
    dict set flop_root $flop $root
  }
}

# SCAN OUT PORTS
# The RTL ties the scan outputs low. Their tie cells and buffers go, and a
# buffer from the last flop of each chain takes their place.
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[$net getITermCount] == [llength $drivers] && [$net getBTermCount] == 0} {
      foreach driver $drivers {
        remove_dead_driver $driver
      }
    }
  }
}

# STITCH
set chain_count $scan_chains
set total [llength $order]
set lockup_master [$db findMaster $lockup_latch]
set tag [dict get $vt_suffix [lindex $synth_vts 0]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$tag]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %8s %8s  %-40s %s" chain flops lockups first last]
set lengths {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end
  set previous ""
  set lockups 0
  foreach flop $members {
    if {$previous eq ""} {
      set link [port_net scan_in\[$chain\]]
    } else {
      set link [pin_net $previous QN]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_link_[$previous getName]"]
        [$previous findITerm QN] connect $link
      }
      # A negative-level latch on the launching clock holds the bit for
      # half a cycle where the chain crosses to the other clock tree.
      if {[dict get $flop_root $flop] ne [dict get $flop_root $previous]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
        [$latch findITerm D] connect $link
        [$latch findITerm CLK] connect [pin_net $previous CLK]
        set link [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
        [$latch findITerm Q] connect $link
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$flop findITerm SI] connect $link
    set previous $flop
  }

  set out [port_net scan_out\[$chain\]]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_driver $driver
    }
  }
  set last_output [pin_net $previous QN]
  if {$last_output eq "NULL"} {
    set last_output [odb::dbNet_create $block "scan_link_[$previous getName]"]
    [$previous findITerm QN] connect $last_output
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_output
  [$buffer findITerm Y] connect $out
  lassign [$previous getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $members]
  puts $report [format "%-6d %8d %8d  %-40s %s" $chain [llength $members] $lockups \
    [[lindex $members 0] getName] [$previous getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "\n%d scan flops, %d unscanned (%s), chains %d to %d flops (%.2f%%)" \
  $total [llength $kept] [join $kept] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report
puts [exec cat $reports/scan_chains.txt]
global_connect

# SCAN ENABLE
# Every SE pin stays on the scan_en port net. Its buffer tree is built at
# placement, grouped by location on the final global placement, because the
# chain order of this first placement makes groups that spread once the
# cells move.

# CHECKS
check_supplies 0
if {$longest - $shortest > 0.01 * $longest} {
  stop_flow "scan chains differ by more than 1%"
}
foreach flop $flops {
  foreach pin {SI SE} {
    if {[pin_net $flop $pin] eq "NULL"} {
      stop_flow "[$flop getName]/$pin is unconnected"
    }
  }
}

write_verilog $build/scan.v
write_db $build/scan.odb.tmp
file rename -force $build/scan.odb.tmp $build/scan.odb
