# Port timing of the block, and the Liberty model's tables for the same arcs.
# Used by the view stage, which writes the block's own figures into the model
# that write_timing_model drafts, and by scripts/abstract_compare.tcl, which
# holds a model against the block. The caller defines 'fail'.
#
# An arc is keyed {port kind clock edge}: kind setup_rising or hold_rising
# for an input, rising_edge for an output; edge rise or fall of the data.

# The pixel and AXI4-Lite ports. Scan, reset and test pins keep the drafted
# model's figures.
proc port_timing_ports {direction} {
  if {$direction eq "input"} {
    return [get_ports -quiet -regexp {s_pix_.*|m_pix_ready|s_axi_.*} -filter "direction==input"]
  }
  return [get_ports -quiet -regexp {s_pix_ready|m_pix_.*|s_axi_.*} -filter "direction==output"]
}

# The constraints without set_driving_cell, so that inputs switch ideally, as
# the model is written; returns the path of the copy and the output load.
# A load given here replaces the SDC's in the copy.
proc port_timing_sdc {sdc copy {load ""}} {
  set file [open $sdc]
  set constraints [read $file]
  close $file
  set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
  if {$dropped == 0 || [string match *set_driving_cell* $constraints]} {
    fail "$sdc: expected one plain set_driving_cell line to leave out, found $dropped"
  }
  set pattern {^(\s*set_load\s+)([0-9.]+)(\s+\[all_outputs\])}
  if {![regexp -line $pattern $constraints -> - sdc_load]} {
    fail "$sdc: no set_load on all outputs"
  }
  if {$load eq ""} {
    set load $sdc_load
  } else {
    regsub -line $pattern $constraints "\\1$load\\3" constraints
  }
  set file [open $copy w]
  puts -nonewline $file $constraints
  close $file
  return [list $copy $load]
}

# Input setup is the data delay from the pin less the capture clock latency
# plus the setup time, and hold the reverse, worst over every endpoint, with
# the constraints' derates. Returns {key value ...}.
proc port_timing_inputs {} {
  set figures {}
  foreach port [port_timing_ports input] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} kind {setup_rising hold_rising} {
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
          set key [list $name $kind $clock $edge]
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
    }
  }
  return $figures
}

# Clock to output is the arrival at the pin from a rising clock edge: the
# latest (side max) or the earliest (side min). Returns {key value ...}.
proc port_timing_outputs {side} {
  sta::worst_slack_cmd $side
  set figures {}
  foreach port [port_timing_ports output] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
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
        set key [list $name rising_edge $clock $edge]
        if {![dict exists $figures $key] || [tcl::mathfunc::$side $arrival [dict get $figures $key]] != [dict get $figures $key]} {
          dict set figures $key $arrival
        }
      }
      $paths finish
    }
  }
  return $figures
}

# MODEL TABLES
# Walks a model written by write_timing_model. For every values() line of a
# delay or constraint table it calls the command with the arc's key, the
# load index and the values, and writes what it returns in their place when
# 'out' is given. Returns {key {loads values} ...} of the arcs read.
proc port_timing_model {lib_file command {out ""}} {
  set model {}
  set file [open $lib_file]
  if {$out ne ""} {
    set write [open $out w]
  }
  set number 0
  set pin ""
  set clock ""
  set kind ""
  set edge ""
  set loads {}
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> pin]} {
    } elseif {[regexp {^timing\(\)\s*\{$} $text]} {
      set clock ""
      set kind ""
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $text -> clock]} {
    } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> kind]} {
    } elseif {[regexp {^(rise|fall)_constraint\((\w+)\)\s*\{$} $text -> edge]} {
      set loads {}
    } elseif {[regexp {^cell_(rise|fall)\((\w+)\)\s*\{$} $text -> edge]} {
      set loads {}
    } elseif {[regexp {^(rise|fall)_transition\(} $text]} {
      set edge ""
    } elseif {[regexp {^index_1\("([^"]*)"\)\s*;$} $text -> list]} {
      set loads [split [string map {" " ""} $list] ,]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\)\s*;$} $line -> indent list] && $edge ne ""} {
      if {$pin eq "" || $kind eq ""} {
        fail "$lib_file line $number: values outside a pin's timing group"
      }
      set values [split [string map {" " ""} $list] ,]
      if {[llength $values] != max(1, [llength $loads])} {
        fail "$lib_file line $number: [llength $values] values for [llength $loads] loads"
      }
      set key [list $pin $kind $clock $edge]
      dict set model $key [list $loads $values]
      set values [{*}$command $key $loads $values]
      set line "${indent}values(\"[join $values ,]\");"
      set edge ""
    }
    if {$out ne ""} {
      puts $write $line
    }
  }
  close $file
  if {$out ne ""} {
    close $write
  }
  if {![dict size $model]} {
    fail "no timing arcs read from $lib_file"
  }
  return $model
}

# A table's value at a load, linear between its points and beyond its ends.
proc port_timing_lookup {table load} {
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
