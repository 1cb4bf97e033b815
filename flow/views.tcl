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
  read_spef $views/$design.spef

  # write_timing_model counts a port's driving cell into every arc, the clock
  # port's too, so the model is written from a copy of the constraints without
  # set_driving_cell. Inputs then switch ideally and the integrator's own
  # drivers apply.
  lassign [port_timing_sdc $func_sdc $reports/views_model_$corner.sdc] model_sdc load
  set ::clock_tree_built 1
  read_sdc_checked $model_sdc
  set draft $reports/views_model_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $draft

  # BLOCK FIGURES IN THE MODEL
  # The drafted model leaves out the constraints' OCV derates, and fills each
  # clock-to-output arc with the latest arrival, also at the fast corner,
  # where hold at the top needs the earliest (r3: inputs up to 35.6 ps short
  # at SS, clock to output up to 209.6 ps late at FF). So each pixel and AXI
  # port arc is set to the block's own figure at the SDC's load, with the
  # table's slope kept: the main view holds the latest clock to output, and a
  # second view (_min, for read_liberty -min) the earliest. Both hold the
  # same input setup and hold.
  set inputs [port_timing_inputs]
  set late [dict merge $inputs [port_timing_outputs max]]
  set early [dict merge $inputs [port_timing_outputs min]]
  proc to_block {figures load key loads values} {
    if {![dict exists $figures $key]} {
      return $values
    }
    set delta [expr {[dict get $figures $key] - [port_timing_lookup [list $loads $values] $load]}]
    set shifted {}
    foreach value $values {
      lappend shifted [format %.5f [expr {$value + $delta}]]
    }
    return $shifted
  }
  foreach figures [list $late $early] suffix {"" _min} {
    set out $views/${design}_$corner$suffix.lib
    set model [port_timing_model $draft [list to_block $figures $load] $out.tmp]
    set missing {}
    foreach key [dict keys $figures] {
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
    puts "VIEWS: $out, [dict size $figures] port arcs set to the block's figures, [expr {[dict size $model] - [dict size $figures]}] other arcs as drafted"
  }
} else {
  stop_flow "VIEW is $view, not physical, shift or liberty"
}
