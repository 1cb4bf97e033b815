# CLOCKS
# The speed grade sets core_clk's period in ps. cfg_clk is core_clk divided
# by two, so its period is derived rather than rounded on its own, which
# keeps a common period for the paths between the clocks.
set grade_periods {1g06 943.4 1g2 833.3}
set grade 1g06
if {[info exists ::env(DMDN_GRADE)] && $::env(DMDN_GRADE) ne ""} {
  set grade $::env(DMDN_GRADE)
}
set core_period [dict get $grade_periods $grade]
set cfg_period  [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
# cfg_clk is core_clk divided by two upstream with rising edges aligned, so
# the two are timed together and no clock group is set.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pins are held to 60 ps at TT and to 85 ps at SS and FF. A clock
# slew set by a long wire is nearly the same at TT as at SS, so each corner
# is judged against its own value. The flow times every corner at once and
# takes 85 ps here; its tree, routing and repair stages judge every clock pin
# at TT against 60 ps as well (flow/clock_slew.tcl).
set clock_transition 85
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) eq "TT"} {
  set clock_transition 60
}
set_max_transition -clock_path $clock_transition [all_clocks]

# TEST INPUTS
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# The flow sets flow_test_inputs_free so that shift paths get hold repair at
# the functional clock, and then times scan_en as an ordinary core input.
set scan_enable_free [expr {[info exists ::flow_test_inputs_free] && $::flow_test_inputs_free}]
if {!$scan_enable_free} {
  # Functional mode: scan enable held low.
  set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# BAYER IN
set_input_delay {*}$core_edge -max 380 [get_ports {s_pix_valid s_pix_data[*] s_pix_sof s_pix_eol}]
set_input_delay {*}$core_edge -min 0 [get_ports {s_pix_valid s_pix_data[*] s_pix_sof s_pix_eol}]
set_output_delay {*}$core_edge -max 380 [get_ports s_pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports s_pix_ready]

# RGB OUT
set_output_delay {*}$core_edge -max 425 [get_ports {m_pix_valid m_pix_data[*] m_pix_sof m_pix_eol}]
set_output_delay {*}$core_edge -min 0 [get_ports {m_pix_valid m_pix_data[*] m_pix_sof m_pix_eol}]
set_input_delay {*}$core_edge -max 425 [get_ports m_pix_ready]
set_input_delay {*}$core_edge -min 0 [get_ports m_pix_ready]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_edge -max 940 $axi_inputs
set_input_delay {*}$cfg_edge -min 0 $axi_inputs
set_output_delay {*}$cfg_edge -max 940 $axi_outputs
set_output_delay {*}$cfg_edge -min 0 $axi_outputs

# SCAN PORTS
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
if {$scan_enable_free} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  # Flow only. Scan enable switches only in shift mode, whose 10 ns period
  # sign-off times, and func mode holds it at 0. The flow keeps it free for
  # hold repair on the shift paths, so its setup at the core period is not a
  # real check and would send repair after the 13,000-pin enable tree.
  set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# The raw resets are asynchronous to both clocks and feed only the first
# stage of their synchronizers. The input delay of 0 gives the path a start,
# and the wire is bounded to one core period from the pin, with no clock
# latency and no hold check.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset pins: no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# cfg_rst_n also clears s_axi_bvalid and s_axi_rvalid at once, since an AXI
# slave holds both low for all of reset. The master shares the reset and
# ignores the two while it is low, so the fall has no clock relation: it is
# bounded to one core period on the die, from pin to pin. The tool counts the
# outputs' 940 ps output delay against the bound, so the bound adds it back.
set_max_delay [expr {$core_period + 940}] -ignore_clock_latency \
  -from [get_ports cfg_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
