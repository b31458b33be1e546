# SPEED GRADE 1.2 GHZ
# The released constraints with clk at 833 ps and the divided clock at 1666 ps. Port budgets
# keep their values in picoseconds; the test ports keep half the period outside.

# CORE CLOCK
create_clock -name clk -period 833 [get_ports clk]

# DIVIDED CLOCK
# The divider's gate passes every second clk pulse, so axi_clk rises with clk at 0 ps, falls at
# 416.5 ps and rises again at 1666 ps. It is synchronous to clk and every path between them is timed.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_cell/GCLK]

# The register interface master runs on the forwarded clock, and every s_axi_* budget counts from this port.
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

# PRIMITIVE INPUT
set_input_delay {*}$core -max 450 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 450 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# LIST OUTPUT
set_output_delay {*}$core -max 500 [get_ports {list_valid list_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {list_valid list_data[*]}]
set_input_delay {*}$core -max 500 [get_ports list_ready]
set_input_delay {*}$core -min 0 [get_ports list_ready]

# TRACE AND FLUSH
set_output_delay {*}$core -max 550 [get_ports {trace_data[*] flush_req}]
set_output_delay {*}$core -min 0 [get_ports {trace_data[*] flush_req}]

# REGISTER INTERFACE
set register_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register -max 1000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TEST PORTS
set_input_delay {*}$core -max 416.5 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 416.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# TEST CONTROLS
# test_mode stands still in every mode and sign-off holds it by case analysis. Its own paths are
# cut here, while those of the reset bypass behind it stay timed, through the reset bounds below.
set_false_path -from [get_ports test_mode]

# RESETS
# Both resets assert asynchronously at the synchronizers and at the port enables. Their paths are
# bounded to one period of the clock that they reset, and carry no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
