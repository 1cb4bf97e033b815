source flow/settings.tcl
source flow/checks.tcl

proc fail {message} {
  puts "insertion_delay: FAIL $message"
  exit 1
}

# Late arrival of the rising edge at a pin, in ps; empty if none.
proc arrival_ps {pin} {
  set best ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set value [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $value > $best} {
        set best $value
      }
    }
  }
  return $best
}

# INPUTS
foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  fail "corner $corner is none of ss, tt, ff"
}
foreach file [list $db_file $spef_file $func_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# SESSION
# One corner a session, since a session with several mixes their latencies.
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
read_sdc_checked $func_sdc
set_propagated_clock [all_clocks]

# The integrator applies its own variation to the figures, so they are taken
# without the constraints' OCV derates.
unset_timing_derate

# SINKS
# Register and SRAM clock pins. Clock gates are part of the tree, not sinks.
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^ICG} [get_property $cell ref_name]]} {
    continue
  }
  set kind [expr {[get_property $cell ref_name] in $macro_masters ? "sram" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_property $clock name] [list $kind $pin]
  }
}

# INSERTION DELAY
set lines {}
lappend lines [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s  %s" clock corner sinks count min mean max skew "latest sink"]
set sram_total 0
foreach name {core_clk cfg_clk} {
  if {![dict exists $sinks $name]} {
    fail "no register or SRAM clock pin on $name"
  }
  set source_pin [lindex [get_property [get_clocks $name] sources] 0]
  set origin [arrival_ps $source_pin]
  if {$origin eq ""} {
    fail "no arrival at the $name source"
  }
  set values {register {} sram {} all {}}
  set latest {}
  foreach sink [dict get $sinks $name] {
    lassign $sink kind pin
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      fail "no arrival at [get_full_name $pin]"
    }
    set latency [expr {$arrival - $origin}]
    dict lappend values $kind $latency
    dict lappend values all $latency
    foreach group [list $kind all] {
      if {![dict exists $latest $group] || $latency > [lindex [dict get $latest $group] 0]} {
        dict set latest $group [list $latency [get_full_name $pin]]
      }
    }
  }
  incr sram_total [llength [dict get $values sram]]
  foreach group {register sram all} {
    set list [dict get $values $group]
    if {![llength $list]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    lappend lines [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $name $corner $group [llength $list] \
                     $low $mean $high [expr {$high - $low}] [lindex [dict get $latest $group] 1]]
  }
}
if {$sram_total != $macro_count} {
  fail "$sram_total SRAM clock pins timed, $macro_count macros placed"
}

# REPORT
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "insertion_delay: PASS, $corner, report in $report_file"
