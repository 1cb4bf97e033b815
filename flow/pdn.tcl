source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

read_db $build/floorplan.odb
read_corners $synth_vts
set_parasitics_model

# TAPS
# Rows are cut around every macro with its halo, and each piece of row gets
# end caps that are also taps, so the short rows in the pin channels keep
# every cell within reach of a tap.
set tap_master TAPCELL_ASAP7_75t_[dict get $vt_suffix [lindex $synth_vts 0]]
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# Every layer from M5 up has straps of its own, so each via array joins two
# crossing straps and no via pad is drawn wider than its layer allows. The M9
# straps are the block's supply pins, dense enough to carry the macro row's
# current from two feed rows 60 um apart. The 12 um M8 pitch puts a strap of
# each net 3 um from each row.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 4.68
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break the deck's V6 to V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Wide M5 straps over each SRAM land on every one of its M4 rails and replace
# the core straps there. They stop short of the pin edge.
# Above and below a macro the core straps keep only half the halo. With the
# full halo they began just past the rail of the first row above the three
# SRAMs that end at 88.8 um, so that rail (89.91 um) met the grid only beside
# each of them, 27 um between via stacks. r3 and f9 had their worst drop there.
set sram_halo_y 0.54
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $sram_halo_y $macro_halo $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.942 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECK AND SAVE
check_supplies

write_db $build/pdn.odb.tmp
file rename -force $build/pdn.odb.tmp $build/pdn.odb
