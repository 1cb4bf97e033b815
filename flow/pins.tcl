# Pixel pins sit on the band above the macro row, the rest on the north edge
# with the clocks at its centre. Sourced at the floorplan and again once the
# cells have a first placement.
set core_box [[ord::get_db_block] getCoreArea]
set die_box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_bottom [expr {double($macro_top) / $dbu + $macro_halo}]
set band_top [expr {double([$core_box yMax]) / $dbu}]
set north_centre [expr {([$die_box xMin] + [$die_box xMax]) / 2.0 / $dbu}]

set_io_pin_constraint -region left:$band_bottom-$band_top \
  -pin_names [get_ports {s_pix_*}]
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [get_ports {m_pix_*}]
set_io_pin_constraint -region top:[expr {$north_centre - 3.0}]-[expr {$north_centre + 3.0}] \
  -pin_names [get_ports {core_clk cfg_clk}]
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {s_axi_* core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}]
