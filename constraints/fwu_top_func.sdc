# Top level, functional mode (ps, fF)

# Clocks
# lite_clk is divided from clk outside the block. Both start at time 0, so every lite_clk rising edge
# meets a clk rising edge and the two are timed as synchronous.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name lite_clk -period 1886 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Functional operation holds scan_en low, and sign-off times the mode so. The flow leaves it free, so that
# its hold repair also sees the shift paths, whose setup belongs to the shift mode.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The flow queue SRAM has a typical view only, so its delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Flow stream
set flow_inputs [get_ports {s_axis_flow_tvalid s_axis_flow_tdata* s_axis_flow_tuser}]
set_input_delay {*}$core -max 360 $flow_inputs
set_input_delay {*}$core -min 0 $flow_inputs
set_output_delay {*}$core -max 360 [get_ports s_axis_flow_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_flow_tready]

# Warped output stream
set warp_outputs [get_ports {m_axis_warp_tvalid m_axis_warp_tdata* m_axis_warp_tuser* m_axis_warp_tlast}]
set_input_delay {*}$core -max 380 [get_ports m_axis_warp_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_warp_tready]
set_output_delay {*}$core -max 380 $warp_outputs
set_output_delay {*}$core -min 0 $warp_outputs

# Refill read port
set refill_inputs [get_ports {m_axi_refill_arready m_axi_refill_rvalid m_axi_refill_rdata* m_axi_refill_rresp* m_axi_refill_rlast}]
set refill_outputs [get_ports {m_axi_refill_arvalid m_axi_refill_araddr* m_axi_refill_arlen* m_axi_refill_arsize*
                               m_axi_refill_arburst* m_axi_refill_rready}]
set_input_delay {*}$core -max 470 $refill_inputs
set_input_delay {*}$core -min 0 $refill_inputs
set_output_delay {*}$core -max 470 $refill_outputs
set_output_delay {*}$core -min 0 $refill_outputs

# Register port
set register_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
                                s_axil_arvalid s_axil_araddr* s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
                                 s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$lite -max 940 $register_inputs
set_input_delay {*}$lite -min 0 $register_inputs
set_output_delay {*}$lite -max 940 $register_outputs
set_output_delay {*}$lite -min 0 $register_outputs

# Resets
set_input_delay {*}$core -max 472 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$lite -max 943 [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# Scan
# Chain 15 is the lite_clk chain of the top, every other chain runs on clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
  if {$chain != 15} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max 472 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 472 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$lite -max 943 [get_ports {scan_in[15]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lite -max 943 [get_ports {scan_out[15]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[15]}]
