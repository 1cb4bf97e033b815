source flow/settings.tcl
source flow/checks.tcl

proc fail {message} {
  puts "abstract_compare: FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DB CHECK_SPEF CHECK_LIB CHECK_CORNER CHECK_TOLERANCE CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set lib_file $::env(CHECK_LIB)
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE)
set report_file $::env(CHECK_REPORT)
if {![dict exists {ss SS ff FF} $corner]} {
  fail "corner $corner is neither ss nor ff"
}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  fail "tolerance $tolerance is not a positive number of ps"
}
foreach file [list $db_file $spef_file $lib_file $func_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# ABSTRACT
# {pin kind clock edge} -> {loads values}; loads is empty for a scalar.
set model {}
set lib_pins {}
set file [open $lib_file]
set number 0
set pin ""
set clock ""
set kind ""
set edge ""
set loads {}
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
    dict set lib_pins $pin 1
  } elseif {[regexp {^timing\(\)\s*\{$} $line]} {
    set clock ""
    set kind ""
  } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> clock]} {
  } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> kind]} {
  } elseif {[regexp {^(rise|fall)_constraint\((\w+)\)\s*\{$} $line -> edge]} {
    set loads {}
  } elseif {[regexp {^cell_(rise|fall)\((\w+)\)\s*\{$} $line -> edge]} {
    set loads {}
  } elseif {[regexp {^(rise|fall)_transition\(} $line]} {
    set edge ""
  } elseif {[regexp {^index_1\("([^"]*)"\)\s*;$} $line -> list]} {
    set loads [split [string map {" " ""} $list] ,]
  } elseif {[regexp {^values\("([^"]*)"\)\s*;$} $line -> list]} {
    if {$edge eq ""} {
      continue
    }
    if {$pin eq "" || $kind eq ""} {
      fail "$lib_file line $number: values outside a pin's timing group"
    }
    set values [split [string map {" " ""} $list] ,]
    if {[llength $values] != max(1, [llength $loads])} {
      fail "$lib_file line $number: [llength $values] values for [llength $loads] loads"
    }
    dict set model [list $pin $kind $clock $edge] [list $loads $values]
    set edge ""
  }
}
close $file
if {![dict size $model]} {
  fail "no timing arcs read from $lib_file"
}

proc lookup {table load} {
  lassign $table loads values
  if {![llength $loads]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $loads] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $loads $i]
  set x1 [lindex $loads [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# SESSION
# The abstract is written without the port driver (flow/views.tcl), so the
# block is timed here from the same copy of the constraints.
set file [open $func_sdc]
set constraints [read $file]
close $file
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints] == 0} {
  fail "$func_sdc: no set_driving_cell line to leave out"
}
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> output_load]} {
  fail "$func_sdc: no set_load on all outputs"
}
set model_sdc $reports/abstract_compare_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

read_db $db_file
read_missing_lefs $place_vts
suppress_message STA 1212
foreach lib [corner_libs [dict get {ss SS ff FF} $corner] $place_vts] {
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

# Endpoints are ranked by slack below. Without the reconvergence credit that
# ranking is the ranking of the figures compared, which hold none.
set sta_crpr_enabled 0

# BLOCK TIMING
# Input setup is the data delay from the pin less the capture clock latency
# plus the setup time, and hold the reverse, worst over every endpoint.
# Clock to output is the arrival at the pin, late at SS and early at FF,
# where the integrator checks hold with it.
set rows {}
set faults {}
set untimed {}

proc compare {port kind clock edge own} {
  global model rows output_load
  set key [list $port $kind $clock $edge]
  if {![dict exists $model $key]} {
    lappend ::faults "$port: no $kind $edge arc to $clock in the abstract"
    return
  }
  set value [lookup [dict get $model $key] $output_load]
  set difference [expr {$value - $own}]
  lappend rows [list $port $kind $clock $edge $value $own $difference [expr {abs($difference)}]]
}

set input_ports [get_ports -quiet -regexp {s_pix_.*|m_pix_ready|s_axi_.*} -filter "direction==input"]
set output_ports [get_ports -quiet -regexp {s_pix_ready|m_pix_.*|s_axi_.*} -filter "direction==output"]
if {[llength $input_ports] == 0 || [llength $output_ports] == 0} {
  fail "no pixel or AXI4-Lite ports found"
}

foreach port $input_ports {
  set name [get_full_name $port]
  if {![dict exists $lib_pins $name]} {
    lappend faults "$name: no pin in the abstract"
    continue
  }
  set timed 0
  foreach edge {rise fall} {
    foreach side {max min} kind {setup_rising hold_rising} {
      set worst {}
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                          -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_output_delay] || [$path_end is_path_delay]} {
          continue
        }
        set clock [get_property [get_property $path_end endpoint_clock] name]
        set data [expr {[$path_end data_arrival_time] * 1e12 - [get_property [lindex [get_property $path_end points] 0] arrival]}]
        set latency [expr {[$path_end target_clk_delay] * 1e12}]
        set margin [expr {[$path_end margin] * 1e12}]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        compare $name $kind $clock $edge $value
        set timed 1
      }
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}

set side [dict get {ss max ff min} $corner]
sta::worst_slack_cmd $side
foreach port $output_ports {
  set name [get_full_name $port]
  if {![dict exists $lib_pins $name]} {
    lappend faults "$name: no pin in the abstract"
    continue
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set timed 0
  foreach edge {rise fall} {
    set worst {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
        fail "$name: unread path tag [$path tag]"
      }
      if {$clock_edge ne "^"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $worst $clock] || [tcl::mathfunc::$side $arrival [dict get $worst $clock]] != [dict get $worst $clock]} {
        dict set worst $clock $arrival
      }
    }
    $paths finish
    dict for {clock value} $worst {
      compare $name rising_edge $clock $edge $value
      set timed 1
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}

# Every arc of the abstract on these ports must have met a path in the block.
set compared {}
foreach row $rows {
  dict set compared [lrange $row 0 3] 1
}
dict for {key table} $model {
  lassign $key port kind
  if {$kind in {setup_rising hold_rising rising_edge} && ![dict exists $compared $key]
      && [regexp {^(s_pix_|m_pix_|s_axi_)} $port]} {
    lappend faults "$port: $kind [lindex $key 3] arc to [lindex $key 2] in the abstract has no path in the block"
  }
}

# REPORT
set rows [lsort -real -decreasing -index 7 $rows]
set format "%-18s %-13s %-9s %-5s %9.1f %9.1f %8.1f"
set lines {}
lappend lines "abstract $lib_file"
lappend lines "block $db_file with $spef_file, corner $corner, outputs at $output_load fF"
lappend lines ""
lappend lines [format "%-18s %-13s %-9s %-5s %9s %9s %8s" port arc clock edge abstract block difference]
foreach row $rows {
  lappend lines [format $format {*}[lrange $row 0 6]]
}
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file

puts [join [lrange $lines 0 13] "\n"]
puts "[llength $rows] arcs compared, untimed in block and abstract: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
if {[llength $rows]} {
  set worst [lindex $rows 0]
  puts [format "largest difference %.1f ps (%s %s %s %s), tolerance %.1f ps" [lindex $worst 6] {*}[lrange $worst 0 3] $tolerance]
}
foreach row $rows {
  if {abs([lindex $row 6]) > $tolerance} {
    lappend faults [format "%s %s %s: abstract %.1f ps, block %.1f ps" {*}[lrange $row 0 1] [lindex $row 3] {*}[lrange $row 4 5]]
  }
}
if {![llength $rows]} {
  lappend faults "no arc compared"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] fault(s), full table in $report_file"
}
puts "abstract_compare: PASS, $corner, full table in $report_file"
