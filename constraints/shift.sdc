# CLOCKS
create_clock -name clk_shift -period 40.0 [get_ports clk_core]

# The cfg gate is held open by scan_en in shift, so the cfg registers and the forwarded port
# carry clk_shift.
set cfg_gate_output [get_pins u_cfg_clock_gate.u_cell/GCLK]
create_generated_clock -name clk_shift_cfg -source [get_ports clk_core] -master_clock clk_shift \
    -divide_by 1 $cfg_gate_output
create_generated_clock -name clk_shift_out -source $cfg_gate_output -master_clock clk_shift_cfg \
    -divide_by 1 [get_ports clk_cfg_out]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift: every flop takes SCD and every clock gate is open through SCE.
set_case_analysis 1 [get_ports scan_en]
# test_mode takes the reset synchronisers out of the reset paths.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset ports inactive while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# The receivers of function mode: an sg13g2_buf_4 in a neighbouring block, 300 um away for setup
# and beside the pin for hold, and the AXI master's clock root on clk_cfg_out.
set data_outputs [get_ports {sl_ready[*] ev_valid ev_data[*] s_axi_awready s_axi_wready s_axi_bresp[*]
    s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[*]}]
set_load -max 0.065 $data_outputs
set_load -min 0.010 $data_outputs
set_load -max 0.080 [get_ports clk_cfg_out]
set_load -min 0.020 [get_ports clk_cfg_out]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set shift_edge [at_mean_arrival clk_shift]
set_input_delay {*}$shift_edge -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$shift_edge -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$shift_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0.0 [get_ports {scan_out[*]}]

# FUNCTION PORTS
# The tester holds the function inputs and ignores the function outputs while it shifts. They get
# the scan ports' budget so that no port is left untimed.
# Unlike function mode, the AXI ports count from the cfg registers' mean clock rather than from
# clk_shift_out at its pin, because the tester neither drives nor samples them against that clock.
set held_inputs [get_ports {sl_valid[*] sl_data[*]}]
set ignored_outputs [get_ports {sl_ready[*] ev_valid ev_data[*]}]
set_input_delay {*}$shift_edge -max 10.0 $held_inputs
set_input_delay {*}$shift_edge -min 0.0 $held_inputs
set_output_delay {*}$shift_edge -max 10.0 $ignored_outputs
set_output_delay {*}$shift_edge -min 0.0 $ignored_outputs

set cfg_edge [at_mean_arrival clk_shift_cfg]
set held_axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set ignored_axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_edge -max 10.0 $held_axi_inputs
set_input_delay {*}$cfg_edge -min 0.0 $held_axi_inputs
set_output_delay {*}$cfg_edge -max 10.0 $ignored_axi_outputs
set_output_delay {*}$cfg_edge -min 0.0 $ignored_axi_outputs
