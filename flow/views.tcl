source flow/settings.tcl
source flow/checks.tcl
source flow/port_timing.tcl
proc fail {message} {
  stop_flow $message
}
set_thread_count $threads
set views $build/views
# The hand-off views are those of func mode, with scan enable held at 0.
# Shift mode adds its own constraints.
set flow_test_inputs_free 0
file mkdir $views

read_db $build/final.odb
read_missing_lefs $place_vts

set view $::env(VIEW)
if {$view eq "physical"} {
  # PHYSICAL VIEWS
  read_corners $place_vts
  set ::clock_tree_built 1
  read_sdc_checked $func_sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $views/$design.spef
  write_sdc $views/$design.sdc
} elseif {$view eq "shift"} {
  # SHIFT MODE CONSTRAINTS
  read_corners $place_vts
  set ::clock_tree_built 1
  read_sdc_checked $shift_sdc
  write_sdc $views/${design}_shift.sdc
} elseif {$view eq "liberty"} {
  # TIMING VIEW, ONE CORNER A SESSION
  # With several corners loaded the fast view takes the slow clock-to-output,
  # so each Liberty view is written alone.
  set corner $::env(VIEW_CORNER)
  set kit_corner [dict get {ss SS tt TT ff FF} $corner]
  suppress_message STA 1212
  foreach lib [corner_libs $kit_corner $place_vts] {
    read_liberty $lib
  }
  set spef $views/$design.spef
  read_spef $spef

  # write_timing_model counts a port's driving cell into every arc, the clock
  # port's too, so the model is written from a copy of the constraints without
  # set_driving_cell. Inputs then switch ideally and the integrator's own
  # drivers apply.
  set model_sdc [lindex [port_timing_sdc $func_sdc $reports/views_model_$corner.sdc] 0]
  set ::clock_tree_built 1
  read_sdc_checked $model_sdc
  set draft $reports/views_model_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $draft

  # BLOCK FIGURES IN THE MODEL
  # The drafted model leaves out the constraints' OCV derates, and fills each
  # clock-to-output arc with the latest arrival, also at the fast corner,
  # where hold at the top needs the earliest (r3: inputs up to 35.6 ps short
  # at SS, clock to output up to 209.6 ps late at FF). So each pixel and AXI
  # port arc is set to the block's own figures: the main view holds the
  # latest clock to output, and a second view (_min, for read_liberty -min)
  # the earliest. Both hold the same input setup and hold.
  set inputs [port_timing_inputs]

  # CLOCK TO OUTPUT AT EACH TABLE LOAD
  # The draft's slope over load is too shallow at large loads (54.5 ps early
  # at 184 fF at SS on dd03720's 1.2 GHz database), so each table is filled
  # with the block's own arrival at each of its loads.
  proc unchanged {key loads values} {
    return $values
  }
  set table_loads {}
  dict for {key table} [port_timing_model $draft unchanged] {
    if {[lindex $key 1] eq "rising_edge"} {
      foreach point [lindex $table 0] {
        dict set table_loads $point 1
      }
    }
  }
  set late {}
  set early {}
  set start [clock seconds]
  foreach point [dict keys $table_loads] {
    # Read the SPEF again after each set_load. Without it a load set after
    # timing is timed wrongly, by up to 4.1 ps at 20 fF.
    set_load $point [all_outputs]
    read_spef $spef
    dict for {key value} [port_timing_outputs max] {
      dict set late $key $point $value
    }
    dict for {key value} [port_timing_outputs min] {
      dict set early $key $point $value
    }
  }
  puts "VIEWS: clock to output timed at [dict size $table_loads] loads ([join [dict keys $table_loads] {, }] fF) in [expr {[clock seconds] - $start}] s"

  proc to_block {inputs outputs key loads values} {
    if {[dict exists $outputs $key]} {
      set timed {}
      foreach point $loads {
        if {![dict exists $outputs $key $point]} {
          stop_flow "[join $key]: the block was not timed at $point fF"
        }
        lappend timed [format %.5f [dict get $outputs $key $point]]
      }
      return $timed
    }
    if {![dict exists $inputs $key]} {
      return $values
    }
    if {[llength $loads]} {
      stop_flow "[join $key]: the drafted constraint is a table, not one value"
    }
    return [format %.5f [dict get $inputs $key]]
  }
  foreach outputs [list $late $early] suffix {"" _min} {
    set out $views/${design}_$corner$suffix.lib
    set model [port_timing_model $draft [list to_block $inputs $outputs] $out.tmp]
    set missing {}
    foreach key [concat [dict keys $inputs] [dict keys $outputs]] {
      if {![dict exists $model $key]} {
        lappend missing [join $key]
      }
    }
    if {[llength $missing]} {
      stop_flow "[llength $missing] port arcs of the block are not in the drafted model: [lrange $missing 0 4]"
    }
    set file [open $out.tmp]
    set text [read $file]
    close $file
    if {![regsub {library\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text "library (${design}_$corner$suffix)" text]} {
      stop_flow "$draft: no library name to set"
    }
    set file [open $out.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $out.tmp $out
    set arcs [expr {[dict size $inputs] + [dict size $outputs]}]
    puts "VIEWS: $out, $arcs port arcs set to the block's figures, [expr {[dict size $model] - $arcs}] other arcs as drafted"
  }
} else {
  stop_flow "VIEW is $view, not physical, shift or liberty"
}
