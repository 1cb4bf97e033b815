set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/dmdn/place.odb"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]

# TARGETS
# The outline was fixed at RTL freeze, and utilization is held to 53% only
# before the tree and repair add cells. A routed database reports its figure.
set die_size       {261.36 130.68}
set core_margin    4.32
set util_target    53.0
set util_tolerance 3.0
set channel_min    10.0
set chain_count    8
set chain_spread   0.01
set top_signal     M7
set supply_layer   M9

set failed {}
set passed 0

proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "  PASS  %-14s %s" $name $detail]
  } else {
    lappend ::failed $name
    puts [format "  FAIL  %-14s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {"SI" in $pins && "SE" in $pins} {
    set kind scan
  } elseif {[regexp {^D[HL]L} $name]} {
    set kind latch
  } elseif {[regexp {^DFF} $name]} {
    set kind flop
  } elseif {[regexp {^ICG} $name]} {
    set kind icg
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name] && [llength $pins] == 4} {
    set kind buf
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan elements fed by a net, through buffers and inverters.
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[kind $inst] eq "buf"} {
        lappend queue [output_net $inst]
      } elseif {([kind $inst] eq "scan" && $pin eq "SI") || ([kind $inst] eq "latch" && $pin eq "D")} {
        lappend found $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers and gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[kind $cell] ni {buf icg}} {
      return [$cell getName]
    }
    set net [[$cell findITerm [expr {[kind $cell] eq "icg" ? "CLK" : "A"}]] getNet]
  }
  return none
}

if {[catch {
  if {![file exists $db_file]} {
    error "no database at $db_file"
  }
  read_db $db_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  puts "check_floorplan: $db_file"

  # FLOW SETTINGS
  set settings {}
  set handle [open $flow_dir/settings.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+([^\s;]+)} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  set halo [dict get $settings macro_halo]

  # MACROS AND CELLS
  set macros {}
  set cells {}
  set cell_area 0.0
  set routed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch [kind $inst] {
      macro {
        lappend macros [list $inst {*}$rect]
      }
      physical {
      }
      default {
        lappend cells [list $inst {*}$rect]
        set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
  }
  set macros [lsort -integer -index 1 $macros]
  set macro_area 0.0
  set row_top 0
  foreach macro $macros {
    lassign $macro inst x1 y1 x2 y2
    set macro_area [expr {$macro_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    set row_top [expr {max($row_top, $y2)}]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      set routed 1
      break
    }
  }

  # UTILIZATION
  set size [list [um [$die dx]] [um [$die dy]]]
  set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  set outline_ok [expr {abs([lindex $size 0] - [lindex $die_size 0]) < 0.001 && abs([lindex $size 1] - [lindex $die_size 1]) < 0.001}]
  foreach margin $margins {
    set outline_ok [expr {$outline_ok && abs($margin - $core_margin) < 0.001}]
  }
  set core_free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set util [expr {100.0 * $cell_area / $core_free}]
  set detail [format "%.1f%% (%d cells, %.1f um2 over %.1f um2 of core less macros), die %.2f x %.2f um, margins %s um" \
    $util [llength $cells] $cell_area $core_free {*}$size [join [lmap m $margins {format %.2f $m}] /]]
  if {$routed} {
    item utilization $outline_ok "$detail; routed, so the figure is reported only"
  } else {
    item utilization [expr {$outline_ok && abs($util - $util_target) <= $util_tolerance}] \
      "$detail; $util_target +/- $util_tolerance% before the tree"
  }

  # MACRO ORIENTATION
  # Every pin edge faces a channel. Where two pin edges share a channel the
  # engines sit between them; any other macro faces the cells on its own nets.
  set orient_text {}
  foreach macro $macros {
    lassign $macro inst x1 y1 x2 y2
    set pin_x {}
    set engine_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        if {[kind [$other getInst]] ni {macro physical}} {
          set box [[$other getInst] getBBox]
          lappend engine_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set edge_of($inst) [expr {[tcl::mathfunc::max {*}$pin_x] - $x1 < ($x2 - $x1) / 4 ? "W" : \
                          ($x2 - [tcl::mathfunc::min {*}$pin_x] < ($x2 - $x1) / 4 ? "E" : "both")}]
    set engine_of($inst) [expr {[llength $engine_x] ? [um [expr {[tcl::mathop::+ {*}$engine_x] / [llength $engine_x] - ($x1 + $x2) / 2}]] : 0.0}]
  }
  set channels {}
  foreach macro $macros {
    lassign $macro inst x1 y1 x2 y2
    set name [$inst getName]
    set facing [expr {$edge_of($inst) eq "W" ? [$core xMin] : [$core xMax]}]
    foreach other $macros {
      lassign $other other_inst a1 b1 a2 b2
      if {$edge_of($inst) eq "W" && $a2 <= $x1} {
        set facing [expr {max($facing, $a2)}]
      } elseif {$edge_of($inst) eq "E" && $a1 >= $x2} {
        set facing [expr {min($facing, $a1)}]
      }
    }
    set shared 0
    foreach other $macros {
      lassign $other other_inst a1 b1 a2 b2
      if {($edge_of($inst) eq "W" && $a2 == $facing && $edge_of($other_inst) eq "E")
          || ($edge_of($inst) eq "E" && $a1 == $facing && $edge_of($other_inst) eq "W")} {
        set shared 1
      }
    }
    set channel [expr {$edge_of($inst) eq "W" ? [list $facing [$core yMin] $x1 $y2] : [list $x2 [$core yMin] $facing $y2]}]
    set width [um [expr {[lindex $channel 2] - [lindex $channel 0]}]]
    lappend channels [list $name $edge_of($inst) $channel]
    if {$edge_of($inst) eq "both" || [$inst getOrient] ni {R0 MY}} {
      lappend orient_text "$name in [$inst getOrient] with pins on edge $edge_of($inst)"
    } elseif {$width < $channel_min} {
      lappend orient_text [format "%s pins %s into %.2f um" $name $edge_of($inst) $width]
    } elseif {!$shared && ($edge_of($inst) eq "W") != ($engine_of($inst) < 0)} {
      lappend orient_text [format "%s pins %s, its cells %.1f um the other way" $name $edge_of($inst) $engine_of($inst)]
    }
  }
  item macro_orient [expr {[llength $orient_text] == 0 && [llength $macros] == 13}] \
    [expr {[llength $orient_text] ? [join $orient_text "; "] : \
      "[llength $macros] macros in R0 or MY, each facing its own cells or a facing macro across a channel of at least $channel_min um"}]

  # KEEP-OUTS
  set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set slack [expr {round($grid * $dbu)}]
  set bare {}
  foreach channel $channels {
    lassign $channel name side rect
    set covered 0
    lassign $rect x1 y1 x2 y2
    foreach blockage $blockages {
      lassign $blockage a1 b1 a2 b2
      if {$a1 <= $x1 + $slack && $b1 <= $y1 + $slack && $a2 >= $x2 - $slack && $b2 >= $y2 - $slack} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend bare "$name $side"
    }
  }
  set in_halo {}
  set reach [expr {round($halo * $dbu)}]
  foreach macro $macros {
    lassign $macro inst x1 y1 x2 y2
    foreach cell $cells {
      lassign $cell other a1 b1 a2 b2
      if {$a2 > $x1 - $reach && $a1 < $x2 + $reach && $b2 > $y1 - $reach && $b1 < $y2 + $reach} {
        lappend in_halo "[$other getName] at [$inst getName]"
      }
    }
  }
  item keepouts [expr {[llength $bare] == 0 && [llength $in_halo] == 0 && $halo > 0}] \
    [expr {[llength $bare] || [llength $in_halo] ? "channels without a blockage: $bare; cells in a halo: [lrange $in_halo 0 4]" : \
      "[llength $channels] macro pin edges face a channel under a blockage, no cell within $halo um of a macro"}]

  # PIN SIDES
  set wrong {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set expected [expr {[string match s_pix_* $name] ? "W" : ([string match m_pix_* $name] ? "E" : "N")}]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] == 0} {
      lappend wrong "$name unplaced"
    }
    foreach box $boxes {
      set side [expr {[$box xMin] <= [$die xMin] ? "W" : ([$box xMax] >= [$die xMax] ? "E" : \
                     ([$box yMax] >= [$die yMax] ? "N" : "S"))}]
      if {$side ne $expected || ($side in {W E} && [$box yMin] < $row_top)} {
        lappend wrong "$name $side at y [um [$box yMin]]"
      }
    }
  }
  item pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "expected s_pix_* west and m_pix_* east above the macros, others north: [lrange $wrong 0 9]" : \
      "$signal_pins signal pins, s_pix_* west and m_pix_* east above the macro row at [um $row_top] um, others north"}]

  # ROUTING LAYERS
  set top_level [[$tech findLayer $top_signal] getRoutingLevel]
  set layer_faults {}
  set layer_settings 0
  foreach file [lsort [glob $flow_dir/*.tcl]] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      regsub {#.*$} $line "" line
      set values [regexp -all -inline -- {-(?:hor_layers|ver_layers|max_routing_layer|top_routing_layer)\s+(\S+)} $line]
      if {[string match *set_routing_layers* $line]} {
        lappend values {*}[regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line]
      }
      foreach {match value} $values {
        regexp {^\$(?:::)?(\w+)$} $value -> value
        set value [expr {[dict exists $settings $value] ? [dict get $settings $value] : $value}]
        set layer [$tech findLayer [lindex [split $value -] end]]
        incr layer_settings
        if {$layer eq "NULL"} {
          lappend layer_faults "unread '$match' in [file tail $file]"
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend layer_faults "'$match' = $value in [file tail $file]"
        }
      }
    }
    close $handle
  }
  if {[$block getMaxRoutingLayer] > $top_level} {
    lappend layer_faults "database routing up to level [$block getMaxRoutingLayer]"
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {($supply && [$layer getName] ne $supply_layer) || (!$supply && [$layer getRoutingLevel] > $top_level)} {
          lappend layer_faults "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set wired 0
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  if {$routed} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      incr wired
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $paths && [[$decoder getLayer] getRoutingLevel] > $top_level} {
          lappend layer_faults "net [$net getName] on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  item routing_layers [expr {$layer_settings > 0 && [llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] || $layer_settings == 0 ? "above $top_signal or unread ($layer_settings settings): [lrange $layer_faults 0 5]" : \
      "$layer_settings flow settings, signal pins[expr {$routed ? " and $wired routed nets" : ""}] on $top_signal or below, supply pins on $supply_layer"}]

  # SCAN CHAINS
  # The reset synchronizers are the only flops left out of the chains.
  set lengths {}
  set chain_text {}
  set in_chain {}
  set lockups 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops 0
    set clock ""
    set latch_clock ""
    while {1} {
      set next [scan_sinks $net]
      if {[llength $next] != 1} {
        lappend chain_text "chain $k stops after $flops flops at [llength $next] sinks"
        break
      }
      set inst [lindex $next 0]
      if {[string match scan_out* $inst]} {
        if {$inst ne "scan_out\[$k\]"} {
          lappend chain_text "chain $k ends at $inst"
        }
        break
      }
      if {[dict exists $in_chain $inst]} {
        lappend chain_text "chain $k loops at [$inst getName]"
        break
      }
      dict set in_chain $inst $k
      set net [output_net $inst]
      if {[kind $inst] eq "latch"} {
        set latch_clock [clock_port $inst]
        continue
      }
      incr flops
      set here [clock_port $inst]
      if {$clock ne "" && $here ne $clock} {
        if {$latch_clock ne $clock} {
          lappend chain_text "chain $k passes from $clock to $here without a lockup latch at [$inst getName]"
        }
        incr lockups
      }
      set clock $here
      set latch_clock ""
    }
    lappend lengths $flops
  }
  set outside {}
  set plain {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    # Spare flops have tied clock and scan pins and stay out by name.
    if {[kind $inst] eq "scan" && ![dict exists $in_chain $inst] && ![string match spare_* [$inst getName]]} {
      lappend outside [$inst getName]
    }
    set sync [regexp {_rst_sync\.(g_copy\\?\[[0-9]+\\?\]\.)?stage[12]_q_reg$} [$inst getName]]
    if {([kind $inst] eq "flop" && !$sync) || ([kind $inst] eq "scan" && $sync)} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $outside] || [llength $plain]} {
    lappend chain_text "[llength $outside] scan flops outside the chains, [llength $plain] flops unscanned or synchronizers scanned: [lrange [concat $outside $plain] 0 4]"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > $chain_spread * $shortest} {
    lappend chain_text "lengths $lengths differ by more than [expr {100 * $chain_spread}]%"
  }
  item scan_chains [expr {[llength $chain_text] == 0 && $shortest > 0}] \
    [expr {[llength $chain_text] ? [join $chain_text "; "] : \
      "$chain_count chains of $shortest to $longest flops, $lockups clock changes behind lockup latches, only the reset synchronizers unscanned"}]
} message]} {
  lappend failed crash
  puts "  FAIL  crash          $message"
}
if {[llength $failed] > 0} {
  puts "check_floorplan: FAIL ([join $failed {, }]; $passed passed)"
  exit 1
}
puts "check_floorplan: PASS ($passed items)"
exit 0
