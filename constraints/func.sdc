# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]

# The cfg gate passes every second clk_core pulse, so clk_cfg is high for 4 ns every 16 ns.
set cfg_gate_output [get_pins u_cfg_clock_gate.u_cell/GCLK]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} $cfg_gate_output

create_generated_clock -name clk_cfg_out -source $cfg_gate_output -master_clock clk_cfg \
    -divide_by 1 [get_ports clk_cfg_out]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Function mode: the scan flops load their D pins, every clock gate follows its enable,
# and the reset synchronisers are in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Every output drives an sg13g2_buf_4 in a neighbouring block, at most 300 um of Metal3 and Metal4
# away (0.2 fF/um at maximum RC). Hold takes a receiver beside the pin, the smaller load.
set link_outputs [get_ports {sl_ready[*]}]
set event_outputs [get_ports {ev_valid ev_data[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set scan_outputs [get_ports {scan_out[*]}]
foreach outputs [list $link_outputs $event_outputs $axi_outputs $scan_outputs] {
    set_load -max 0.065 $outputs
    set_load -min 0.010 $outputs
}
# clk_cfg_out drives the clock root of the AXI master (sg13g2_buf_16) over the same route.
set_load -max 0.080 [get_ports clk_cfg_out]
set_load -min 0.020 [get_ports clk_cfg_out]

source /opt/signoff/sdc.tcl

# SECTOR LINKS
set core_edge [at_mean_arrival clk_core]
set link_inputs [get_ports {sl_valid[*] sl_data[*]}]
set_input_delay {*}$core_edge -max 3.2 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max 3.2 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# EVENTS
set_output_delay {*}$core_edge -max 4.0 $event_outputs
set_output_delay {*}$core_edge -min 0.0 $event_outputs

# SCAN PORTS
# They carry no data in function mode. A quarter of the period, as in shift, keeps the chain ends timed.
set_input_delay {*}$core_edge -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# AXI
# The AXI master is clocked by clk_cfg_out, so the budgets count from the generated clock at that
# pin. It leaves the block 0.46 ns (fast) to 1.27 ns (slow) after clk_cfg reaches the cfg
# registers, which a budget from clk_cfg's mean arrival would not count.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay -clock clk_cfg_out -max 7.2 $axi_inputs
set_input_delay -clock clk_cfg_out -min 0.0 $axi_inputs
set_output_delay -clock clk_cfg_out -max 7.2 $axi_outputs
set_output_delay -clock clk_cfg_out -min 0.0 $axi_outputs

# RESETS
# The reset ports are asynchronous to both clocks and reach only the RESET_B pins of the reset
# synchronisers. Their assertion is bounded to half a clk_core period, which keeps the
# synchronisers within reach of the south pins; the clock tree is left out because the source
# has no clock.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 4.0 -ignore_clock_latency -from $reset_ports
# No hold check exists for an asynchronous source; release is resolved by the synchronisers.
set_false_path -hold -from $reset_ports
