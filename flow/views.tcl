source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set views $build/views
# The hand-off views are those of func mode, with scan enable held at 0.
set flow_test_inputs_free 0
file mkdir $views

read_db $build/final.odb
read_missing_lefs $place_vts

if {$::env(VIEW) eq "physical"} {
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
} else {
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
  set ::clock_tree_built 1
  read_sdc_checked $func_sdc
  # The port driver would be counted into every arc of the model, so the
  # inputs switch ideally here and the integrator's own driver applies.
  set_input_transition 0 [all_inputs]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
