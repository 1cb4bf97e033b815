# Shared by the hand-off reports: the final database with SS and FF loaded as
# two corners, each annotated from the one extraction, and the functional SDC
# with the test inputs held. The caller defines 'fail'.
proc read_ss_ff_session {db_file spef_file} {
  global place_vts func_sdc
  read_db $db_file
  read_missing_lefs $place_vts
  suppress_message STA 1212
  define_corners ss ff
  foreach corner {ss ff} kit_corner {SS FF} {
    foreach lib [corner_libs $kit_corner $place_vts] {
      read_liberty -corner $corner $lib
    }
  }
  foreach corner {ss ff} {
    tee -quiet -variable messages [list read_spef -corner $corner $spef_file]
    if {[regexp {(WARNING|ERROR) (STA|ORD)-[0-9]+} $messages]} {
      puts $messages
      fail "messages while reading $spef_file"
    }
  }
  set ::clock_tree_built 1
  set ::flow_test_inputs_free 0
  read_sdc_checked $func_sdc
}
