# TEST CONTROLS
# Scan shift holds every flop's shift enable and every clock gate's test enable on.
set_case_analysis 1 [get_ports scan_en]

# The reset synchronizers are bypassed while testing, so the reset ports reach the registers directly.
set_case_analysis 1 [get_ports test_mode]

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# DIVIDED CLOCK
# The test enable holds the divider's gate open, so axi_clk follows clk while shifting.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
  [get_pins u_clock_divider.u_gate.u_cell/GCLK]

# The forwarded clock keeps its own name, so that the s_axi_* ports are timed as in functional mode.
create_generated_clock -name s_axi_aclk -source [get_pins u_clock_divider.u_gate.u_cell/GCLK] \
  -master_clock axi_clk -divide_by 1 [get_ports s_axi_aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival s_axi_aclk]

# SCAN PORTS
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# CORE PORTS
set core_inputs [get_ports {prim_valid prim_data[*] list_ready}]
set core_outputs [get_ports {prim_ready list_valid list_data[*] trace_data[*] flush_req}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER INTERFACE
set register_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# With the synchronizers bypassed the resets still change asynchronously to the shift clock.
# Their paths are bounded to one period and carry no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
