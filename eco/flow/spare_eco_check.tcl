source flow/settings.tcl
set_thread_count $threads

# The detailed router's own checker on a routed database, one report per tile
# of CHECK_TILES (x1 y1 x2 y2 in DBU, one tile a line).
read_db $::env(CHECK_DB)
read_missing_lefs $place_vts
set_routing_layers -signal $signal_layers -clock $clock_layers
set tiles [open $::env(CHECK_TILES)]
set index 0
foreach line [split [string trim [read $tiles]] "\n"] {
  drt::check_drc -box $line -output_file $::env(CHECK_PREFIX)_$index.rpt
  incr index
}
close $tiles
