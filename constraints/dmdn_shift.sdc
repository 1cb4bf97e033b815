# CLOCKS
# Scan shift runs both clock ports at 100 MHz from the tester, edges aligned.
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pins are held to 60 ps at TT and to 85 ps at SS and FF, as in the
# functional mode, whose tree this mode shares. A clock slew set by a long
# wire is nearly the same at TT as at SS, so each corner is judged against
# its own value.
set clock_transition 85
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) eq "TT"} {
  set clock_transition 60
}
set_max_transition -clock_path $clock_transition [all_clocks]

# TEST INPUTS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the tester drives the
# resets directly.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set port_budget [expr {0.3 * $shift_period}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_edge -max $port_budget $axi_inputs
set_input_delay {*}$cfg_edge -min 0 $axi_inputs
set_output_delay {*}$cfg_edge -max $port_budget $axi_outputs
set_output_delay {*}$cfg_edge -min 0 $axi_outputs

# PIXEL, SCAN AND RESET PORTS
set core_inputs [get_ports {s_pix_valid s_pix_data[*] s_pix_sof s_pix_eol m_pix_ready scan_in[*]
                            core_rst_n cfg_rst_n}]
set core_outputs [get_ports {s_pix_ready m_pix_valid m_pix_data[*] m_pix_sof m_pix_eol scan_out[*]}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RESETS
# The tester holds both resets static while it shifts, and test_mode takes
# them past the synchronizers straight to the flops' reset logic. A change
# of reset is never captured in this mode, so it has no hold relation, and
# the wire from the pin is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
