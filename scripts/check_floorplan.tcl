# OPTIONS
proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [option CHECK_DB build/dmdn/place.odb]
set settings_files [option CHECK_SETTINGS [concat [glob -nocomplain Makefile] [lsort [glob -nocomplain flow/*.tcl]]]]
set util_target [option CHECK_UTIL 53.0]
set util_tolerance [option CHECK_UTIL_TOL 3.0]
set channel_min [option CHECK_CHANNEL 10.0]
set channel_cover [option CHECK_CHANNEL_COVER 0.9]
set chain_count [option CHECK_CHAINS 8]
set chain_spread [option CHECK_CHAIN_SPREAD 0.01]
set top_signal_layer [option CHECK_TOP_SIGNAL M7]
set supply_layer [option CHECK_SUPPLY_LAYER M9]
set check_scan [option CHECK_SCAN 1]
set faults [option CHECK_FAULT ""]

# REPORTING
set failed {}
set passed 0

proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "  PASS  %-18s %s" $name $detail]
  } else {
    lappend ::failed $name
    puts [format "  FAIL  %-18s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {name} {
  return [string map {\\ "" / .} $name]
}

# CELL KINDS
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::kind_cache($name)]} {
    return $::kind_cache($name)
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] || [string match CORE_SPACER* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {"SI" in $pins && "SE" in $pins} {
    set kind scan
  } elseif {[regexp {^ICG} $name]} {
    set kind icg
  } elseif {[regexp {^D[HL]L} $name]} {
    set kind latch
  } elseif {[regexp {^(DFF|ASYNC)} $name] && "CLK" in $pins} {
    set kind flop
  } elseif {[regexp {^(INV|CKINV)} $name] && [llength $pins] == 2} {
    set kind inv
  } elseif {[regexp {^(BUF|HB|CKBUF)} $name] && [llength $pins] == 2} {
    set kind buf
  } else {
    set kind logic
  }
  set ::kind_cache($name) $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

proc iterm_named {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a net forward through buffers and inverters and returns the pins of the
# given kinds and names that it reaches, and any scan-out port.
proc reach_forward {net pins} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [inst_kind $inst]
      set pin [[$iterm getMTerm] getName]
      if {$kind in {buf inv}} {
        lappend queue [[output_iterm $inst] getNet]
      } elseif {[list $kind $pin] in $pins} {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list bterm $bterm]
      }
    }
  }
  return $found
}

# Returns the source of the clock at a net: the port, or the first cell that is
# not a buffer, inverter or clock gate.
proc clock_root {net} {
  if {[info exists ::root_cache($net)]} {
    return $::root_cache($net)
  }
  set root "unclocked"
  set current $net
  for {set depth 0} {$depth < 64 && $current ne "NULL"} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set kind [inst_kind $inst]
    if {$kind in {buf inv}} {
      set current [[input_iterm $inst] getNet]
    } elseif {$kind eq "icg"} {
      set current [[iterm_named $inst CLK] getNet]
    } else {
      set root [plain_name [$inst getName]]
      break
    }
  }
  set ::root_cache($net) $root
  return $root
}

proc inst_clock_root {inst} {
  set iterm [iterm_named $inst CLK]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return "unclocked"
  }
  return [clock_root [$iterm getNet]]
}

proc area_of_union {rects window} {
  lassign $window wx1 wy1 wx2 wy2
  set clipped {}
  set xs [list $wx1 $wx2]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, $wx1)}]
    set y1 [expr {max($y1, $wy1)}]
    set x2 [expr {min($x2, $wx2)}]
    set y2 [expr {min($y2, $wy2)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $top)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
      }
      set top [expr {max($top, $y2)}]
    }
    set area [expr {$area + ($xb - $xa) * $covered}]
  }
  return $area
}

# FAULTS
proc plant {fault} {
  set block $::block
  switch -- $fault {
    macro_order {
      set first [$block findInst [dict get $::macro_by_role bank1]]
      set second [$block findInst [dict get $::macro_by_role bank2]]
      $first setPlacementStatus PLACED
      $second setPlacementStatus PLACED
      set a [$first getLocation]
      set b [$second getLocation]
      $first setLocation {*}$b
      $second setLocation {*}$a
    }
    macro_flip {
      set inst [$block findInst [dict get $::macro_by_role fwd_l2]]
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
      $inst setLocation $x $y
      set box [$inst getBBox]
      $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    }
    pin_side {
      set bterm [$block findBTerm s_pix_valid]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set die [$block getDieArea]
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    }
    pin_layer {
      set bterm [$block findBTerm m_pix_valid]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] {*}$coords
    }
    chain_break {
      set count 0
      foreach inst [$block getInsts] {
        if {[inst_kind $inst] eq "scan" && [incr count] == 100} {
          [iterm_named $inst SI] disconnect
          break
        }
      }
    }
    blockage_gone {
      foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
      }
    }
    default {
      error "unknown fault $fault"
    }
  }
  puts "  planted fault $fault"
}

# MACRO ROLES
set roles {
  row_pair  {u_row_pair\.u_ram\.u_ram}  fakeram_256x64
  fwd_l1_y  {u_fwd_l1_y\.u_ram\.u_ram}  fakeram_256x64
  fwd_l1_c1 {u_fwd_l1_c1\.u_ram\.u_ram} fakeram_256x64
  fwd_l1_c2 {u_fwd_l1_c2\.u_ram\.u_ram} fakeram_256x64
  fwd_l2    {u_fwd_l2\.u_ram\.u_ram}    fakeram_256x128
  bank0     {u_delay\.u_bank0\.u_ram}   fakeram_256x128
  bank1     {u_delay\.u_bank1\.u_ram}   fakeram_256x128
  bank2     {u_delay\.u_bank2\.u_ram}   fakeram_256x128
  bank3     {u_delay\.u_bank3\.u_ram}   fakeram_256x128
  inv_l2    {u_inv_l2\.u_ram\.u_ram}    fakeram_256x128
  inv_l1_y  {u_inv_l1_y\.u_ram\.u_ram}  fakeram_256x64
  inv_l1_c1 {u_inv_l1_c1\.u_ram\.u_ram} fakeram_256x64
  inv_l1_c2 {u_inv_l1_c2\.u_ram\.u_ram} fakeram_256x64
}

# West to east; a stacked column lists its upper macro first.
set columns {
  {row_pair fwd_l1_y}
  {fwd_l1_c1 fwd_l1_c2}
  {fwd_l2}
  {bank0}
  {bank1}
  {bank2}
  {bank3}
  {inv_l2}
  {inv_l1_y inv_l1_c1}
  {inv_l1_c2}
}

proc body {} {
  global db_file settings_files util_target util_tolerance channel_min channel_cover chain_count chain_spread
  global top_signal_layer supply_layer check_scan faults roles columns block dbu macro_by_role

  if {![file exists $db_file]} {
    error "no database at $db_file"
  }
  read_db $db_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  puts "check_floorplan: $db_file"

  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "the database has no rows"
  }
  set snap [um [[[lindex $rows 0] getSite] getHeight]]
  # Stacked macros may stand up to ten M4 pitches apart, which keeps the upper
  # macro's lowest pin clear of the lower macro's obstruction.
  set stack_gap_max 0.48

  # MACRO INSTANCES
  set macro_by_role {}
  set stray {}
  set wrong_master {}
  foreach inst [$block getInsts] {
    if {[inst_kind $inst] ne "macro"} {
      continue
    }
    set name [plain_name [$inst getName]]
    set matched 0
    foreach {role pattern master} $roles {
      if {[regexp "(^|\\.)${pattern}\$" $name]} {
        if {[dict exists $macro_by_role $role]} {
          error "two macros match $role: [dict get $macro_by_role $role] and [$inst getName]"
        }
        dict set macro_by_role $role [$inst getName]
        if {[[$inst getMaster] getName] ne $master} {
          lappend wrong_master "$role=[[$inst getMaster] getName]"
        }
        set matched 1
      }
    }
    if {!$matched} {
      lappend stray $name
    }
  }
  set missing {}
  foreach {role pattern master} $roles {
    if {![dict exists $macro_by_role $role]} {
      lappend missing $role
    }
  }
  item macro_count [expr {[dict size $macro_by_role] == 13 && [llength $stray] == 0}] \
    "[dict size $macro_by_role] of 13 found[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $stray] ? ", unexpected $stray" : ""}]"
  item macro_masters [expr {[llength $wrong_master] == 0}] \
    [expr {[llength $wrong_master] ? "wrong master: $wrong_master" : "fakeram_256x64 x7, fakeram_256x128 x6"}]
  if {[llength $missing] > 0} {
    error "cannot check the macro row without $missing"
  }

  foreach fault $faults {
    plant $fault
  }

  # DIE AND CORE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]
  set ratio [expr {$die_w / $die_h}]
  item die_aspect [expr {abs($ratio / 2.0 - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, ratio %.4f (2:1 within 1%%)" $die_w $die_h $ratio]
  set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  set margin_spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
  item core_margin [expr {$margin_spread <= $snap + 1e-6 && [tcl::mathfunc::min {*}$margins] > 0}] \
    [format "margins W %.3f S %.3f E %.3f N %.3f um, spread %.3f (at most %.3f)" {*}$margins $margin_spread $snap]

  # UTILIZATION
  set cell_area 0.0
  set cell_count 0
  set macro_area 0.0
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst [$block getInsts] {
    set kind [inst_kind $inst]
    set box [$inst getBBox]
    if {$kind eq "macro"} {
      set macro_area [expr {$macro_area + [area_of_union [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $core_box]}]
    } elseif {$kind ne "physical"} {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cell_count
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  item utilization [expr {abs($util - $util_target) <= $util_tolerance}] \
    [format "%.2f%% (%d cells, %.1f um2 over core %.1f less macros %.1f um2; target %.1f +/- %.1f)" \
      $util $cell_count [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
      [expr {$macro_area / $dbu / $dbu}] $util_target $util_tolerance]

  # MACRO ROW
  set order_ok 1
  set flush_ok 1
  set stack_ok 1
  set previous_east -1e30
  set column_boxes {}
  set order_text {}
  set flush_text {}
  foreach column $columns {
    set boxes {}
    foreach role $column {
      set box [[$block findInst [dict get $macro_by_role $role]] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set west [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set east [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set south [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set north [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    if {$west < $previous_east} {
      set order_ok 0
      lappend order_text "[join $column /] overlaps or precedes its west neighbour"
    }
    set previous_east $east
    if {abs([um [expr {$south - [$core yMin]}]]) > $snap} {
      set flush_ok 0
      lappend flush_text [format "%s %.3f um above the core edge" [join $column /] [um [expr {$south - [$core yMin]}]]]
    }
    if {[llength $column] == 2} {
      lassign $boxes upper lower
      set gap [um [expr {[lindex $upper 1] - [lindex $lower 3]}]]
      set shift [um [expr {[lindex $upper 0] - [lindex $lower 0]}]]
      if {$gap < -1e-6 || $gap > $stack_gap_max + 1e-6 || abs($shift) > $snap} {
        set stack_ok 0
        lappend flush_text [format "%s not stacked over %s (gap %.3f, shift %.3f um)" {*}$column $gap $shift]
      }
    }
    lappend column_boxes [list $column $west $south $east $north]
  }
  item macro_order $order_ok [expr {$order_ok ? "ten columns west to east in data-flow order" : [join $order_text "; "]}]
  item macro_south [expr {$flush_ok && $stack_ok}] \
    [expr {$flush_ok && $stack_ok ? "every column flush with the south core edge, pairs stacked" : [join $flush_text "; "]}]

  # BAND ABOVE THE ROW
  set row_top [tcl::mathfunc::max {*}[lmap c $column_boxes {lindex $c 4}]]
  set band [um [expr {[$core yMax] - $row_top}]]
  set in_band {}
  foreach inst [$block getInsts] {
    if {[inst_kind $inst] eq "macro" && [[$inst getBBox] yMax] > $row_top} {
      lappend in_band [plain_name [$inst getName]]
    }
  }
  item band_clear [expr {[llength $in_band] == 0 && $band > 0}] \
    [format "band %.2f um above the row top at %.2f um%s" $band [um $row_top] \
      [expr {[llength $in_band] ? ", macros in it: $in_band" : ""}]]

  # PIN EDGES
  set side_of {}
  set engine_of {}
  set side_text {}
  set side_ok 1
  foreach column $column_boxes {
    set roles_here [lindex $column 0]
    set sides {}
    set sum 0.0
    set count 0
    set centre 0.0
    foreach role $roles_here {
      set inst [$block findInst [dict get $macro_by_role $role]]
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set xs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      }
      set west_pins [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin] <= $snap * $dbu}]
      set east_pins [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs] <= $snap * $dbu}]
      lappend sides [expr {$west_pins ? "W" : ($east_pins ? "E" : "mixed")}]

      # Engine: centroid of the cells on the macro's own nets, leaving out the
      # clock and any net that reaches another macro.
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 32} {
          continue
        }
        set shared_net 0
        foreach other $others {
          if {[$other getInst] ne $inst && [inst_kind [$other getInst]] eq "macro"} {
            set shared_net 1
          }
        }
        if {$shared_net} {
          continue
        }
        foreach other $others {
          set cell [$other getInst]
          if {[inst_kind $cell] ni {macro physical}} {
            set cell_box [$cell getBBox]
            set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
            incr count
          }
        }
      }
    }
    if {[llength [lsort -unique $sides]] != 1 || [lindex $sides 0] eq "mixed"} {
      set side_ok 0
      lappend side_text "[join $roles_here /] pin edges $sides"
    }
    lappend side_of [lindex $sides 0]
    lappend engine_of [expr {$count ? [um [expr {$sum / $count - $centre}]] : ""}]
  }

  # A column whose pins face another column's pins shares the channel with it.
  # Any other column must face the centroid of its own engine.
  set pairs {}
  set count [llength $column_boxes]
  for {set i 0} {$i < $count} {incr i} {
    set side [lindex $side_of $i]
    set name [join [lindex $column_boxes $i 0] /]
    set partner [expr {$side eq "E" ? $i + 1 : $i - 1}]
    if {$partner >= 0 && $partner < $count && [lindex $side_of $partner] eq [expr {$side eq "E" ? "W" : "E"}]} {
      if {$side eq "E"} {
        lappend pairs "$name|[join [lindex $column_boxes $partner 0] /]"
      }
      continue
    }
    set offset [lindex $engine_of $i]
    if {$offset eq ""} {
      set side_ok 0
      lappend side_text "$name has no cells on its own nets"
    } elseif {($side eq "E" && $offset <= 0) || ($side eq "W" && $offset >= 0)} {
      set side_ok 0
      lappend side_text [format "%s pins %s, engine centroid %.1f um %s of its centre" $name $side \
        [expr {abs($offset)}] [expr {$offset > 0 ? "east" : "west"}]]
    }
  }
  item macro_orient $side_ok [expr {$side_ok ? "pin edges [join $side_of {}] west to east, facing pairs [join $pairs {, }], others face their engines" : [join $side_text "; "]}]

  # PIN CHANNELS AND KEEP-OUTS
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {$halo ne "NULL" && [inst_kind $inst] eq "macro"} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                             [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set channel_ok 1
  set cover_ok 1
  set channel_text {}
  set cover_text {}
  set count [llength $column_boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $column_boxes $i] roles_here west south east north
    set side [lindex $side_of $i]
    set name [join $roles_here /]
    if {$side eq "E"} {
      if {$i + 1 < $count} {
        lassign [lindex $column_boxes [expr {$i + 1}]] other_roles x2 other_south other_east other_north
        set shared [expr {[lindex $side_of [expr {$i + 1}]] eq "W"}]
      } else {
        set x2 [$core xMax]
        set shared 0
        set other_north $north
      }
      set x1 $east
    } elseif {$side eq "W"} {
      if {$i > 0} {
        lassign [lindex $column_boxes [expr {$i - 1}]] other_roles other_west other_south x1 other_north
        set shared [expr {[lindex $side_of [expr {$i - 1}]] eq "E"}]
      } else {
        set x1 [$core xMin]
        set shared 0
        set other_north $north
      }
      set x2 $west
    } else {
      continue
    }
    if {$shared && $side eq "W"} {
      continue
    }
    set width [um [expr {$x2 - $x1}]]
    if {$width < $channel_min} {
      set channel_ok 0
    }
    lappend channel_text [format "%s %.2f%s" $name $width [expr {$shared ? " shared" : ""}]]
    if {!$shared} {
      if {$side eq "E"} {
        set x2 [expr {min($x2, $x1 + round($channel_min * $dbu))}]
      } else {
        set x1 [expr {max($x1, $x2 - round($channel_min * $dbu))}]
      }
    }
    set top [expr {$shared ? max($north, $other_north) : $north}]
    set window [list $x1 [$core yMin] $x2 $top]
    set window_area [expr {double($x2 - $x1) * ($top - [$core yMin])}]
    set fraction [expr {$window_area > 0 ? [area_of_union $keepouts $window] / $window_area : 0.0}]
    if {$fraction < $channel_cover} {
      set cover_ok 0
    }
    lappend cover_text [format "%s %.0f%%" $name [expr {100.0 * $fraction}]]
  }
  item pin_channels $channel_ok "width in front of each pin edge, um (at least $channel_min): [join $channel_text {, }]"
  item keepouts $cover_ok "placement blockage over each pin channel (at least [expr {round($channel_cover * 100)}]%): [join $cover_text {, }]"

  # PORT SIDES AND LAYERS
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set supply_ok 1
  set supply_seen {}
  set wrong_side {}
  set low_pins {}
  set high_layer {}
  set unplaced {}
  set signal_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supply_seen [$bterm getSigType] 1
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          set supply_ok 0
        }
      }
      if {[llength $boxes] == 0} {
        set supply_ok 0
      }
      continue
    }
    incr signal_count
    if {[llength $boxes] == 0} {
      lappend unplaced $name
      continue
    }
    if {[string match s_pix_* $name]} {
      set expected W
    } elseif {[string match m_pix_* $name]} {
      set expected E
    } else {
      set expected N
    }
    foreach box $boxes {
      set side ?
      if {[$box xMin] <= [$die xMin]} {
        set side W
      } elseif {[$box xMax] >= [$die xMax]} {
        set side E
      } elseif {[$box yMax] >= [$die yMax]} {
        set side N
      } elseif {[$box yMin] <= [$die yMin]} {
        set side S
      }
      if {$side ne $expected} {
        lappend wrong_side "$name on $side"
      }
      if {$expected in {W E} && [$box yMin] < $row_top} {
        lappend low_pins $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_layer "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  item pin_sides [expr {[llength $wrong_side] == 0 && [llength $unplaced] == 0}] \
    [expr {[llength $wrong_side] || [llength $unplaced] ? "wrong edge: [lrange $wrong_side 0 9]; unplaced: [lrange $unplaced 0 9]" : "$signal_count signal pins: s_pix_* west, m_pix_* east, others north"}]
  item pin_band [expr {[llength $low_pins] == 0}] \
    [expr {[llength $low_pins] ? "below the row top: [lrange $low_pins 0 9]" : "west and east pins above the macro row"}]
  item pin_layers [expr {[llength $high_layer] == 0}] \
    [expr {[llength $high_layer] ? [lrange $high_layer 0 9] : "signal pins on $top_signal_layer or below"}]
  item supply_pins [expr {$supply_ok && [dict size $supply_seen] == 2}] \
    [expr {$supply_ok && [dict size $supply_seen] == 2 ? "power and ground pins on $supply_layer" : "supply pins missing or off $supply_layer ([dict keys $supply_seen] seen)"}]

  # ROUTING LAYER SETTINGS
  set found {}
  set unresolved {}
  set values {}
  set contents {}
  foreach file $settings_files {
    if {![file readable $file]} {
      error "settings file $file is not readable"
    }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    dict set contents $file $lines
    foreach line $lines {
      regsub {#.*$} $line "" line
      if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(\S*)} $line -> var value]} {
        dict set values $var $value
      }
      if {[regexp {^\s*set\s+(?:::)?(?:env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(\S+)} $line -> var value]} {
        dict set values $var $value
      }
    }
  }
  dict for {file lines} $contents {
    foreach line $lines {
      regsub {#.*$} $line "" line
      set settings {}
      if {[regexp {^\s*(?:export\s+)?((?:MIN_|MAX_)(?:CLK_)?ROUTING_LAYER)\s*[:?]?=\s*(\S+)} $line -> var value]} {
        lappend settings $var $value
      }
      foreach {option} {-signal -clock} {
        if {[regexp -- "set_routing_layers.*$option\\s+(\\S+)" $line -> range]} {
          lappend settings "set_routing_layers $option" $range
        }
      }
      foreach option {-top_routing_layer -max_routing_layer -hor_layers -ver_layers -max_layer} {
        if {[regexp -- "$option\\s+(\\S+)" $line -> value] && ![regexp {^\s*proc\s} $line]} {
          lappend settings $option $value
        }
      }
      foreach {what value} $settings {
        set resolved [string trim $value "\"{}"]
        for {set depth 0} {$depth < 4} {incr depth} {
          if {[regexp {\$(?:::)?(?:env\(|\(|\{)?([A-Za-z_][A-Za-z0-9_]*)[)\}]?} $resolved -> var] && [dict exists $values $var]} {
            set resolved [string trim [dict get $values $var] "\"{}"]
          }
        }
        set resolved [lindex [split $resolved -] end]
        set layer [$tech findLayer $resolved]
        if {$layer eq "NULL" || $layer eq ""} {
          lappend unresolved "$what $value ([file tail $file])"
        } else {
          lappend found [list $what $resolved [$layer getRoutingLevel] [file tail $file]]
        }
      }
    }
  }
  set above {}
  foreach setting $found {
    lassign $setting what layer level file
    if {$level > $top_level} {
      lappend above "$what $layer ($file)"
    }
  }
  set db_top [$block getMaxRoutingLayer]
  if {$db_top > $top_level} {
    lappend above "database top routing layer $db_top"
  }
  item layer_settings [expr {[llength $found] > 0 && [llength $unresolved] == 0 && [llength $above] == 0}] \
    [expr {[llength $found] == 0 ? "no routing layer setting found in [llength $settings_files] file(s): $settings_files" : \
      ([llength $unresolved] || [llength $above] ? "above $top_signal_layer: $above; unparsed: $unresolved" : \
      "[llength $found] settings at $top_signal_layer or below: [lsort -unique [lmap s $found {lindex $s 0}]]")}]

  # ROUTED WIRES
  set wired 0
  set high_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high_wires [$net getName]
          break
        }
      }
    }
  }
  if {$wired > 0} {
    item signal_wires [expr {[llength $high_wires] == 0}] \
      [expr {[llength $high_wires] ? "[llength $high_wires] nets above $top_signal_layer: [lrange $high_wires 0 4]" : "$wired routed nets at $top_signal_layer or below"}]
  } else {
    puts "  note  signal_wires       the database holds no routing, so only settings and pins are checked"
  }

  # SCAN CHAINS
  if {!$check_scan} {
    puts "  skip  scan               CHECK_SCAN=0"
    return
  }
  set stage1 {}
  set stage2 {}
  foreach port {core_rst_n cfg_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    foreach hit [reach_forward [$bterm getNet] {{flop D} {scan D}}] {
      lassign $hit type iterm
      if {$type eq "iterm"} {
        dict set stage1 [$iterm getInst] $port
      }
    }
  }
  dict for {inst port} $stage1 {
    foreach hit [reach_forward [[output_iterm $inst] getNet] {{flop D} {scan D}}] {
      lassign $hit type iterm
      if {$type eq "iterm"} {
        dict set stage2 [$iterm getInst] $port
      }
    }
  }
  set stage1_names [lmap inst [dict keys $stage1] {plain_name [$inst getName]}]

  set in_chain {}
  set lengths {}
  set chain_ok 1
  set chain_text {}
  set ends_on_sync {}
  set sync_in_chain {}
  set lockup_missing {}
  set lockup_count 0
  set domain_changes 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
      set chain_ok 0
      lappend chain_text "no port scan_in\[$k\]"
      continue
    }
    set net [$bterm getNet]
    set elements {}
    set end ""
    while {1} {
      set hits [reach_forward $net {{scan SI} {latch D}}]
      if {[llength $hits] != 1} {
        set end "fans out to [llength $hits] scan elements after [llength $elements]"
        break
      }
      lassign [lindex $hits 0] type object
      if {$type eq "bterm"} {
        set end [$object getName]
        break
      }
      set inst [$object getInst]
      if {[dict exists $in_chain $inst]} {
        set end "loops back to [plain_name [$inst getName]]"
        break
      }
      dict set in_chain $inst $k
      lappend elements [list $inst [inst_kind $inst] [inst_clock_root $inst]]
      set net [[output_iterm $inst] getNet]
    }
    set flops {}
    foreach element $elements {
      if {[lindex $element 1] eq "scan"} {
        lappend flops [lindex $element 0]
      }
    }
    lappend lengths [llength $flops]
    if {$end ne "scan_out\[$k\]"} {
      set chain_ok 0
      lappend chain_text "chain $k ends at '$end'"
    }
    foreach inst $flops {
      if {[dict exists $stage1 $inst] || [dict exists $stage2 $inst]} {
        lappend sync_in_chain [plain_name [$inst getName]]
      }
    }
    if {[llength $flops] > 0 && [dict exists $stage1 [lindex $flops end]]} {
      lappend ends_on_sync "chain $k"
    }

    # Lockup latches
    set launch ""
    set latches {}
    foreach element $elements {
      lassign $element inst kind root
      if {$kind eq "latch"} {
        lappend latches $root
        continue
      }
      if {$launch ne "" && $root ne $launch} {
        incr domain_changes
        if {$launch ni $latches} {
          lappend lockup_missing "chain $k at [plain_name [$inst getName]] ($launch to $root)"
        } else {
          incr lockup_count
        }
      }
      set launch $root
      set latches {}
    }
  }
  set unscanned {}
  set not_stitched 0
  foreach inst [$block getInsts] {
    set kind [inst_kind $inst]
    if {$kind eq "scan" && ![dict exists $in_chain $inst]} {
      incr not_stitched
    }
    if {$kind eq "flop" && ![dict exists $stage1 $inst] && ![dict exists $stage2 $inst]} {
      lappend unscanned [plain_name [$inst getName]]
    }
  }
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  item scan_chains [expr {$chain_ok && [llength $lengths] == $chain_count}] \
    [expr {$chain_ok ? "$chain_count chains traced scan_in\[k\] to scan_out\[k\]" : [join $chain_text "; "]}]
  item chain_lengths [expr {$shortest > 0 && ($longest - $shortest) <= $chain_spread * $shortest}] \
    "lengths $lengths (spread [expr {$longest - $shortest}], at most [expr {int($chain_spread * $shortest)}])"
  item full_scan [expr {$not_stitched == 0 && [llength $unscanned] == 0 && [dict size $stage1] > 0}] \
    "[dict size $in_chain] elements in chains, $not_stitched scan flops outside them, [llength $unscanned] unscanned flops besides [dict size $stage1]+[dict size $stage2] synchronizer stages[expr {[llength $unscanned] ? ": [lrange $unscanned 0 4]" : ""}]"
  item chain_sync [expr {[llength $ends_on_sync] == 0 && [llength $sync_in_chain] == 0}] \
    [expr {[llength $ends_on_sync] || [llength $sync_in_chain] ? "on a synchronizer: $ends_on_sync [lrange $sync_in_chain 0 4]" : "no chain holds or ends on a reset synchronizer stage ($stage1_names)"}]
  item lockup_latches [expr {[llength $lockup_missing] == 0}] \
    [expr {[llength $lockup_missing] ? "missing: [lrange $lockup_missing 0 4]" : "$domain_changes clock-tree changes, each behind a lockup latch on the launching tree"}]
}

# RUN
if {[catch body message]} {
  lappend failed crash
  puts "  FAIL  crash              $message"
  puts [join [lrange [split $::errorInfo "\n"] 0 5] "\n"]
}
if {[llength $failed] > 0} {
  puts "check_floorplan: FAIL ([llength $failed] failed: [join $failed {, }]; $passed passed)"
  exit 1
}
puts "check_floorplan: PASS ($passed items)"
exit 0
