source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/clock_slew.tcl
set_thread_count $threads

read_db $build/cts.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
set ::clock_tree_built 1
read_sdc_checked $func_sdc
keep_out_cells $repair_dont_use
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M5 to M7. Global routing stops with an
# error if overflow is left, so a congested floorplan never reaches the
# detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
global_route -start_incremental

# CLOCK PIN SLEW ON GLOBAL ROUTES
# See clock_slew.tcl. A net still over a limit on its global route gets one
# more level before timing repair.
set survey [clock_slew_survey $clock_slew_margin_groute]
puts "route: clock slew on global routes: [clock_slew_summary $survey $clock_slew_margin_groute]"
# insert_buffer legalizes each new buffer with the detailed placer, which
# stops with a floating-point exception (in pointOffMacro) until it has run
# once in the session: f16's first route stage did. The placement is legal
# here, so this moves nothing.
if {[llength [dict get $survey nets]]} {
  detailed_placement
}
set added [add_clock_slew_level [dict get $survey nets] [lindex [get_lib_cells */$clock_leaf_buffer] 0] \
  $clock_leaf_diameter_um $clock_leaf_sinks clkbuf_groute_slew]
puts "route: clock slew: [llength $added] buffers on [llength [dict get $survey nets]] nets"
set f [open $reports/groute_clock_slew.rpt w]
puts $f "clock pin slew on global routes, before repair: [clock_slew_summary $survey $clock_slew_margin_groute]"
puts $f "buffers added: [llength $added]"
close $f

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Hold buffers went in on nets they may be too small to drive, so the
# electrical repair runs again after them.
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
write_path_reports groute
write_summary $reports/groute_summary.txt

# DETAILED ROUTE
# The detailed router runs at its own pinned thread count (ROUTE_THREADS),
# since its result depends on the count.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads

# The database is written whatever the router left, so that the layout can be
# finished and judged; the count goes to the report and the log, and the
# sign-off DRC on the GDS decides.
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/route_drc.rpt]]
}
set f [open $reports/route_drc_count.txt w]
puts $f "detailed routing violations: $violations"
close $f
if {$violations} {
  puts "FLOW WARNING: $violations detailed routing violations, see $reports/route_drc.rpt"
}

write_db $build/route.odb.tmp
file rename -force $build/route.odb.tmp $build/route.odb
