source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# NETLIST
read_kit $synth_vts
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set unscanned 0
    foreach pattern $unscanned_flops {
      if {[string match $pattern [$inst getName]]} {
        set unscanned 1
      }
    }
    if {!$unscanned} {
      incr scan_flops
    }
  }
}
set scan_area [expr {$cell_area + $scan_flops * $scan_flop_growth}]

# OUTLINE
# The die is fixed at the 261.36 x 130.68 um that 53% utilization gave at
# RTL freeze, and the utilization is now measured on it.
set die_width  261.36
set die_height 130.68
set m $die_margin
set core_free [expr {($die_width - 2.0 * $m) * ($die_height - 2.0 * $m) - $macro_area}]
puts [format "floorplan: %.1f um2 of cells with scan on %.1f um2 of free core, %.1f%% utilization" \
  $scan_area $core_free [expr {100.0 * $scan_area / $core_free}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $kit/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACRO COLUMNS
# West to east in data-flow order, top macro first. The pin edge is the
# west edge in R0, so a column whose pins face east is mirrored (MY).
set columns {
  {u_row_pair.*  u_fwd_l1_y.*}   east
  {u_fwd_l1_c1.* u_fwd_l1_c2.*}  west
  {u_fwd_l2.*}                   west
  {u_delay.u_bank0.*}            east
  {u_delay.u_bank1.*}            west
  {u_delay.u_bank2.*}            east
  {u_delay.u_bank3.*}            west
  {u_inv_l2.*}                   east
  {u_inv_l1_y.*  u_inv_l1_c1.*}  east
  {u_inv_l1_c2.*}                west
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::macro_masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set column_insts {}
set macro_width 0.0
set channels 0
set previous_edge west
foreach {patterns edge} $columns {
  set insts [lmap pattern $patterns {find_macro $pattern}]
  lappend column_insts $insts $edge
  set macro_width [expr {$macro_width + double([[[lindex $insts 0] getMaster] getWidth]) / $dbu}]
  if {[llength $column_insts] > 2 && ($previous_edge eq "east" || $edge eq "west")} {
    incr channels
  }
  set previous_edge $edge
}
set named 0
foreach {insts edge} $column_insts {
  incr named [llength $insts]
}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr found
  }
}
if {$named != $found} {
  error "floorplan: the columns name $named macros, the netlist has $found"
}

# A channel opens wherever a pin edge faces the gap, and the backs of two
# columns abut. Channels share the free width equally, on the site grid.
set site 0.054
set channel [expr {floor(($core_x1 - $core_x0 - $macro_width) / $channels / $site) * $site}]
# Stacked macros stand ten M4 pitches apart. Abutted, the upper macro's
# lowest pin (rd_out[0], 48 nm above its edge) broke M4 spacing to the
# obstruction of the macro below in detailed routing.
set stack_gap 0.48
set column_height 0.0
foreach {insts edge} $column_insts {
  set height [expr {$stack_gap * ([llength $insts] - 1)}]
  foreach inst $insts {
    set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  set column_height [expr {max($column_height, $height)}]
}
set band [expr {$core_y1 - $core_y0 - $column_height}]
if {$channel < $channel_min} {
  error "floorplan: pin channels of $channel um, under $channel_min um"
}
if {$band < $band_min} {
  error "floorplan: the band above the macros is $band um, under $band_min um"
}

set x $core_x0
set previous_edge west
set first 1
set channel_boxes {}
foreach {insts edge} $column_insts {
  if {!$first && ($previous_edge eq "east" || $edge eq "west")} {
    lappend channel_boxes [list $x $core_y0 [expr {$x + $channel}] [expr {$core_y0 + $column_height}]]
    set x [expr {$x + $channel}]
  }
  set y $core_y0
  foreach inst [lreverse $insts] {
    $inst setOrient [expr {$edge eq "east" ? "MY" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap}]
  }
  set x [expr {$x + double([[[lindex $insts 0] getMaster] getWidth]) / $dbu}]
  set previous_edge $edge
  set first 0
}

# PIN CHANNELS
# A partial blockage keeps each channel for its own engine, the hold buffers
# on the macro inputs and the pin escapes, not for logic passing by.
foreach box $channel_boxes {
  create_blockage -region $box -max_density $channel_density
}

# PINS
source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# CHECK AND SAVE
check_macros

set file [open $reports/floorplan.txt w]
puts $file [format "%-34s %10.1f um2" "cell area after synthesis" $cell_area]
puts $file [format "%-34s %10d" "flops to scan" $scan_flops]
puts $file [format "%-34s %10.1f um2" "cell area after scan" $scan_area]
puts $file [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $file [format "%-34s %10.2f x %.2f um" "die" $die_width $die_height]
puts $file [format "%-34s %10.2f x %.2f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $file [format "%-34s %10.2f um" "pin channel" $channel]
puts $file [format "%-34s %10.2f um" "band above the macros" $band]
puts $file [format "%-34s %10.1f %%" "utilization (cells after scan)" \
  [expr {100.0 * $scan_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]]
close $file
puts [exec cat $reports/floorplan.txt]

write_db $build/floorplan.odb.tmp
file rename -force $build/floorplan.odb.tmp $build/floorplan.odb
