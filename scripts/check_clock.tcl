# OPTIONS
proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [option CHECK_DB build/dmdn/cts.odb]
set sdc_file [option CHECK_SDC constraints/dmdn_func.sdc]
set spef_file [option CHECK_SPEF ""]
set kit [option CHECK_KIT build/kit]
set rc_file [option CHECK_RC_TCL $kit/setRC.tcl]
set clock_wire_layers [option CHECK_CLOCK_LAYERS "M5 M6"]
set leaf_wire_layers [option CHECK_LEAF_LAYERS "M2 M3"]
# One corner is loaded in a session: with several, OpenSTA gave clock buffer
# inputs at TT slews up to 3.3 ps below a TT-only session's (run r9, the
# corner sign-off reads alone). make check-clock runs SS with every item and
# TT with the clock slew alone (CHECK_ITEMS=slew).
set corner [option CHECK_CORNER SS]
set check_items [option CHECK_ITEMS all]
set slew_max_ps [option CHECK_SLEW_MAX 60.0]
set slow_slew_max_ps [option CHECK_SLOW_SLEW_MAX 85.0]
set latency_max_ps [option CHECK_LATENCY_MAX 350.0]
set slvt_max_pct [option CHECK_SLVT_MAX 25.0]
set clock_names [option CHECK_CLOCKS "core_clk cfg_clk"]
set faults [option CHECK_FAULT ""]

# REPORTING
set failed {}
set passed 0

proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "  PASS  %-16s %s" $name $detail]
  } else {
    lappend ::failed $name
    puts [format "  FAIL  %-16s %s" $name $detail]
  }
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|SRAM|R|L)$} $master_name -> tag]} {
    return $tag
  }
  return other
}

proc physical_only {master} {
  set type [$master getType]
  return [expr {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] || [string match ENDCAP* $type]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Late arrival of the rising clock edge at a pin at the check corner, in
# picoseconds. The second word of a path's tag names its corner.
proc arrival_ps {pin} {
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $::corner} {
        continue
      }
      set value [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $value > $best} {
        set best $value
      }
    }
    $paths finish
  }
  return $best
}

# Worst transition at a pin at a corner, rise or fall, in picoseconds.
proc slew_ps {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scene max 0 4]
      if {![string is double -strict $value]} {
        error "no $corner slew at [get_full_name $pin]"
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Every input pin on a net of the clock network, found from each clock's
# source port through every cell whose output carries a clock: buffers,
# inverters, delay cells and clock gates alike.
proc network_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set seen [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net at the source of [get_name $clock]"
      }
      lappend queue [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        if {[llength [get_property $output clocks]] == 0} continue
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

proc clock_driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    return [get_full_name $other]
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    return "port [get_full_name $port]"
  }
  return "none"
}

# FAULTS
proc plant {fault} {
  set block [ord::get_db_block]
  switch -- $fault {
    slvt {
      set db [ord::get_db]
      if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        read_lef -library $::kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
      }
      set count 0
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[flavour $name] ne "SL" && ![physical_only [$inst getMaster]] && ![$inst isDoNotTouch] && [incr count] % 3 == 0} {
          set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]]
          if {$twin ne "NULL"} {
            $inst swapMaster $twin
          }
        }
      }
    }
    latency {
      # Planted once the constraints are read
    }
    slew {
      # Every leaf buffer of the tree becomes a BUFx2, as an undersized leaf would be.
      set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
      if {$weak eq "NULL"} {
        error "no BUFx2_ASAP7_75t_SL master in the database"
      }
      foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
          $inst swapMaster $weak
        }
      }
    }
    default {
      error "unknown fault $fault"
    }
  }
  puts "  planted fault $fault"
}

proc body {} {
  global db_file sdc_file spef_file kit rc_file clock_wire_layers leaf_wire_layers corner check_items slew_max_ps slow_slew_max_ps latency_max_ps slvt_max_pct clock_names faults

  if {![file exists $db_file]} {
    error "no database at $db_file"
  }
  read_db $db_file
  set block [ord::get_db_block]
  if {$check_items ni {all slew}} {
    error "CHECK_ITEMS is all or slew, not $check_items"
  }
  puts "check_clock: $db_file (corner $corner alone, items: $check_items)"
  foreach fault $faults {
    plant $fault
  }

  # SLVT SHARE
  set counts {}
  set logic_counts {}
  set total 0
  set logic_total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set tag [flavour [$master getName]]
    dict incr counts $tag
    incr total
    if {![physical_only $master]} {
      dict incr logic_counts $tag
      incr logic_total
    }
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set logic_slvt [expr {[dict exists $logic_counts SL] ? [dict get $logic_counts SL] : 0}]
  set share [expr {100.0 * $slvt / max($total, 1)}]
  set logic_share [expr {100.0 * $logic_slvt / max($logic_total, 1)}]
  set flavours {}
  foreach tag {R L SL SRAM other} {
    if {[dict exists $counts $tag]} {
      lappend flavours "$tag [dict get $counts $tag]"
    }
  }
  if {$check_items eq "all"} {
    item slvt_share [expr {$total > 0 && $share <= $slvt_max_pct && $logic_share <= $slvt_max_pct}] \
      [format "%.2f%% of %d instances, %.2f%% of %d without taps, fill and decap (at most %.1f%%); %s" \
        $share $total $logic_share $logic_total $slvt_max_pct [join $flavours ", "]]
  }

  # LIBRARIES
  set tags {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
    } else {
      set tag [flavour [$master getName]]
      if {$tag ni {other}} {
        dict set tags [dict get {R RVT L LVT SL SLVT SRAM SRAM} $tag] 1
      }
    }
  }
  set corners [list $corner]
  define_corners {*}$corners
  foreach lib_corner $corners {
    foreach tag [dict keys $tags] {
      set libs [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${tag}_${lib_corner}_nldm_2*.lib*]
      if {[llength $libs] == 0} {
        error "no $tag Liberty at corner $lib_corner under $kit/lib/NLDM"
      }
      foreach lib $libs {
        read_liberty -corner $lib_corner $lib
      }
    }
    foreach macro [dict keys $macros] {
      set lib $kit/lib/NLDM/$macro.lib
      if {![file exists $lib]} {
        error "no Liberty for macro $macro"
      }
      read_liberty -corner $lib_corner $lib
    }
  }

  # CONSTRAINTS AND PARASITICS
  if {![file exists $sdc_file]} {
    error "no constraints at $sdc_file"
  }
  foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE slow] {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
      error "no parasitics at $spef_file"
    }
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
  } else {
    source $rc_file
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement ([file tail $rc_file], clock wires on $clock_wire_layers)"
  }
  puts "  note  parasitics       $parasitics"

  # A chain of delay cells at the root stands for a long or badly buffered trunk.
  if {"latency" in $faults} {
    set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_*] 0]
    foreach name $clock_names {
      for {set i 0} {$i < 6} {incr i} {
        insert_buffer -buffer_cell $delay_cell -net $name -buffer_name planted_${name}_$i
      }
    }
    if {$spef_file eq ""} {
      estimate_parasitics -placement
    }
  }

  # CLOCK PINS
  set sinks {}
  set macro_pins 0
  set gate_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^ICG} [get_property $cell ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    } else {
      lappend gate_pins $pin
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        dict set sinks [get_full_name $pin] $pin
        incr macro_pins
      }
    }
  }
  set sinks [dict values $sinks]
  puts "  note  clock pins       [expr {[llength $sinks] - $macro_pins}] register and $macro_pins macro clock pins"
  if {$macro_pins == 0 && [dict size $macros] > 0} {
    error "no clock reaches any macro clock pin"
  }

  # INSERTION DELAY
  foreach name [expr {$check_items eq "all" ? $clock_names : {}}] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
      error "the constraints define no clock $name"
    }
    set source_pin [lindex [get_property $clock sources] 0]
    set origin [arrival_ps $source_pin]
    if {$origin eq ""} {
      error "no arrival at the $name source"
    }
    set values {}
    set worst ""
    set best ""
    foreach pin $sinks {
      set here 0
      foreach pin_clock [get_property $pin clocks] {
        if {[get_property $pin_clock name] eq $name} {
          set here 1
        }
      }
      if {!$here} {
        continue
      }
      set arrival [arrival_ps $pin]
      if {$arrival eq ""} {
        error "no arrival at [get_full_name $pin]"
      }
      set latency [expr {$arrival - $origin}]
      lappend values $latency
      if {$worst eq "" || $latency > [lindex $worst 0]} {
        set worst [list $latency [get_full_name $pin]]
      }
      if {$best eq "" || $latency < [lindex $best 0]} {
        set best [list $latency [get_full_name $pin]]
      }
    }
    if {[llength $values] == 0} {
      item latency_$name 0 "no register or macro clock pin on $name"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    item latency_$name [expr {[lindex $worst 0] <= $latency_max_ps}] \
      [format "%d pins: max %.1f ps (%s), min %.1f ps (%s), mean %.1f ps, skew %.1f ps (max at most %.0f ps)" \
        [llength $values] [lindex $worst 0] [lindex $worst 1] [lindex $best 0] [lindex $best 1] $mean \
        [expr {[lindex $worst 0] - [lindex $best 0]}] $latency_max_ps]
  }

  # CLOCK PIN SLEW
  # Every pin on a clock path: registers, macros, clock gates and the tree's
  # own buffers, at the session's corner against that corner's limit: TT
  # against CHECK_SLEW_MAX (item clock_slew), SS and FF against
  # CHECK_SLOW_SLEW_MAX (item clock_slew_slow). Leaves are routed on low metal, so before routing the
  # registers, macros and gates are judged with every clock wire on the leaf
  # layers, and the other pins, which the trunk feeds, with it on the trunk
  # layers.
  set slews [dict create]
  set network [network_pins]
  foreach pin $network {
    dict set slews [get_full_name $pin] [list $pin [slew_ps $pin $corner]]
  }
  set leaf_pins [dict create]
  foreach pin [concat $sinks $gate_pins] {
    dict set leaf_pins [get_full_name $pin] 1
  }
  set trunk_fed 0
  foreach pin $network {
    if {![dict exists $leaf_pins [get_full_name $pin]]} {
      incr trunk_fed
    }
  }
  if {$spef_file eq ""} {
    set_wire_rc -clock -layers $leaf_wire_layers
    estimate_parasitics -placement
    puts "  note  clock slew       registers, macros and gates with clock wires on $leaf_wire_layers, buffers on $clock_wire_layers"
  }
  foreach pin [concat $sinks $gate_pins] {
    dict set slews [get_full_name $pin] [list $pin [slew_ps $pin $corner]]
  }
  if {[dict size $slews] == 0} {
    error "no clock pin to judge for slew"
  }
  if {$corner eq "TT"} {
    set checks [list clock_slew $slew_max_ps]
  } else {
    set checks [list clock_slew_slow $slow_slew_max_ps]
  }
  foreach {label limit} $checks {
    set over 0
    set worst_slew ""
    dict for {name entry} $slews {
      set slew [lindex $entry 1]
      if {$slew > $limit} {
        incr over
      }
      if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [lindex $entry 0]]
      }
    }
    lassign $worst_slew slew pin
    item $label [expr {$over == 0}] \
      [format "%d clock pins (%d besides registers, macros and gates) at %s: worst %.1f ps at %s from %s, %d over %.0f ps" \
        [dict size $slews] $trunk_fed $corner $slew [get_full_name $pin] [clock_driver $pin] $over $limit]
  }
}

# RUN
if {[catch body message]} {
  lappend failed crash
  puts "  FAIL  crash            $message"
  puts [join [lrange [split $::errorInfo "\n"] 0 5] "\n"]
}
if {[llength $failed] > 0} {
  puts "check_clock: FAIL ([llength $failed] failed: [join $failed {, }]; $passed passed)"
  exit 1
}
puts "check_clock: PASS ($passed items)"
exit 0
