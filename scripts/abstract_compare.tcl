source flow/settings.tcl
source flow/checks.tcl
source flow/port_timing.tcl

proc fail {message} {
  puts "abstract_compare: FAIL $message"
  exit 1
}

# INPUTS
# CHECK_SIDE max compares the model's clock to output with the latest
# arrival, min with the earliest (the _min view, for hold at the top).
# CHECK_LOAD is the load on every output, in fF.
foreach name {CHECK_DB CHECK_SPEF CHECK_LIB CHECK_CORNER CHECK_SIDE CHECK_LOAD CHECK_TOLERANCE CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set lib_file $::env(CHECK_LIB)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set output_load $::env(CHECK_LOAD)
set tolerance $::env(CHECK_TOLERANCE)
set report_file $::env(CHECK_REPORT)
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  fail "corner $corner is not ss, tt or ff"
}
if {$side ni {max min}} {
  fail "side $side is neither max nor min"
}
if {![string is double -strict $output_load] || $output_load <= 0} {
  fail "load $output_load is not a positive number of fF"
}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  fail "tolerance $tolerance is not a positive number of ps"
}
foreach file [list $db_file $spef_file $lib_file $func_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# MODEL
proc unchanged {key loads values} {
  return $values
}
set model [port_timing_model $lib_file unchanged]

# BLOCK
# Timed from the same copy of the constraints as the model (no port driver),
# at one corner. The copy sets the load before anything is timed, because a
# later set_load is timed wrongly until the SPEF is read again.
set model_sdc [lindex [port_timing_sdc $func_sdc $reports/abstract_compare_${corner}_${side}_$output_load.sdc $output_load] 0]
read_db $db_file
read_missing_lefs $place_vts
suppress_message STA 1212
foreach lib [corner_libs [dict get {ss SS tt TT ff FF} $corner] $place_vts] {
  read_liberty $lib
}
tee -quiet -variable messages [list read_spef $spef_file]
if {[regexp {(WARNING|ERROR) (STA|ORD)-[0-9]+} $messages]} {
  puts $messages
  fail "messages while reading $spef_file"
}
set ::clock_tree_built 1
set flow_test_inputs_free 0
read_sdc_checked $model_sdc
# Endpoints are ranked by slack. Without the reconvergence credit that
# ranking is the ranking of the figures compared, which hold none.
set sta_crpr_enabled 0
set block [dict merge [port_timing_inputs] [port_timing_outputs $side]]

# COMPARE
set rows {}
set faults {}
dict for {key value} $block {
  if {![dict exists $model $key]} {
    lappend faults "[join $key]: no such arc in the model"
    continue
  }
  set modelled [port_timing_lookup [dict get $model $key] $output_load]
  set difference [expr {$modelled - $value}]
  lappend rows [list {*}$key $modelled $value $difference [expr {abs($difference)}]]
}
# Every arc of the model on these ports must have met a path in the block.
set untimed {}
set timed {}
foreach key [dict keys $block] {
  dict set timed [lindex $key 0] 1
}
dict for {key table} $model {
  lassign $key port kind
  if {$kind in {setup_rising hold_rising rising_edge} && ![dict exists $block $key]
      && [regexp {^(s_pix_|m_pix_|s_axi_)} $port]} {
    lappend faults "[join $key]: arc in the model has no path in the block"
  }
}
foreach port [concat [port_timing_ports input] [port_timing_ports output]] {
  set name [get_full_name $port]
  if {![dict exists $timed $name]} {
    lappend untimed $name
  }
}

# REPORT
set rows [lsort -real -decreasing -index 7 $rows]
set format "%-18s %-13s %-9s %-5s %9.1f %9.1f %8.1f"
set lines {}
lappend lines "model $lib_file"
lappend lines "block $db_file with $spef_file, corner $corner, clock to output $side, outputs at $output_load fF"
lappend lines ""
lappend lines [format "%-18s %-13s %-9s %-5s %9s %9s %8s" port arc clock edge model block difference]
foreach row $rows {
  lappend lines [format $format {*}[lrange $row 0 6]]
}
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file

puts [join [lrange $lines 0 13] "\n"]
puts "[llength $rows] arcs compared, untimed in block and model: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
if {[llength $rows]} {
  set worst [lindex $rows 0]
  puts [format "largest difference %.1f ps (%s %s %s %s), tolerance %.1f ps" [lindex $worst 6] {*}[lrange $worst 0 3] $tolerance]
}
foreach row $rows {
  if {abs([lindex $row 6]) > $tolerance} {
    lappend faults [format "%s %s %s: model %.1f ps, block %.1f ps" {*}[lrange $row 0 1] [lindex $row 3] {*}[lrange $row 4 5]]
  }
}
if {![llength $rows]} {
  lappend faults "no arc compared"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] fault(s) at $output_load fF, full table in $report_file"
}
puts "abstract_compare: PASS, $corner $side at $output_load fF, full table in $report_file"
