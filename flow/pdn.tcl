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
# Rails on M1 and M2, straps on M5 and M6, and an M8/M9 mesh whose M9 straps
# are the block's supply pins. M7 holds only the vias of the stacks. The M8
# straps sit between the M6 pairs, so the M5 to M8 stacks clear M6.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 9.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break the deck's V6 and V8 spacing above M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The M5 straps of the core grid cross every SRAM and land on its M4 rails.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECK AND SAVE
check_supplies

write_db $build/pdn.odb.tmp
file rename -force $build/pdn.odb.tmp $build/pdn.odb
