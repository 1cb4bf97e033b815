source flow/settings.tcl
source flow/checks.tcl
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
  set file [open $func_sdc]
  set constraints [read $file]
  close $file
  set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
  if {$dropped == 0 || [string match *set_driving_cell* $constraints]} {
    stop_flow "$func_sdc: expected one plain set_driving_cell line to leave out, found $dropped"
  }
  set model_sdc $reports/views_model_$corner.sdc
  set file [open $model_sdc w]
  puts -nonewline $file $constraints
  close $file
  set ::clock_tree_built 1
  read_sdc_checked $model_sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} else {
  stop_flow "VIEW is $view, not physical, shift or liberty"
}
