source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build/route.odb
read_missing_lefs $place_vts
read_corners $place_vts

# FILL
# Every row is filled, decaps first, so the deck sees no gap and the taps stay.
set tag [dict get $vt_suffix [lindex $synth_vts 0]]
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {format %s_ASAP7_75t_%s $cell $tag}]
global_connect
check_placement

# CHECKS
check_supplies
check_macros

# WRITE
write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
