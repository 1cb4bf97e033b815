# Stage summary: cells, area, the utilization as the floorplan defines it,
# SLVT share, and setup and hold at each corner.
proc write_summary {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # LEAKAGE AT SS
  set scene [sta::find_scene ss]
  set leakage 0.0
  set slvt_leakage 0.0
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 2]
    set leakage [expr {$leakage + $power}]
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
      set slvt_leakage [expr {$slvt_leakage + $power}]
    }
  }

  set file [open $path w]
  puts $file [format "%-30s %10d" "cells, taps and fill excluded" $cells]
  puts $file [format "%-30s %10.1f um2" "cell area" $cell_area]
  puts $file [format "%-30s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $file [format "%-30s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
  puts $file [format "%-30s %10.3f mW" "leakage at SS" [expr {1e3 * $leakage}]]
  puts $file [format "%-30s %10.3f mW" "of which SLVT cells" [expr {1e3 * $slvt_leakage}]]
  puts $file [format "\n%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-8s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $file
  puts [exec cat $path]
}

proc write_path_reports {stage} {
  foreach corner {ss tt ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
      > $::reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
      > $::reports/${stage}_hold_$corner.rpt
  }
}
