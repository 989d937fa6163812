source /opt/signoff/sdc.tcl

# clocks, both 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# clock-path slew
# 0.17 ns at the slow corner is about 150 ps at typical, sign-off's limit
# on clock pins, at the least slowing tree pin of release 1.3 (1.179 times).
set_max_transition 0.17 -clock_path [get_clocks {clk cfg_clk}]

# the 0.5 ns skew allowed between the clock ports holds in test too
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 0.8
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 0.8
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 0.55
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 0.55

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: chains selected, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports {test_mode scan_en}]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# clk ports, tester budget
set clk_in_ports [get_ports {
  adc_valid adc_shot adc_sync adc_data[*]
  trace_in_valid trace_in_data[*]
  phase_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set_input_delay {*}$clk_outside -max 10.0 $clk_in_ports
set_input_delay {*}$clk_outside -min 0.0 $clk_in_ports

set clk_out_ports [get_ports {
  trace_out_valid trace_out_data[*]
  phase_tvalid phase_tdata[*] phase_tuser[*] phase_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_output_delay {*}$clk_outside -max 10.0 $clk_out_ports
set_output_delay {*}$clk_outside -min 0.0 $clk_out_ports

# cfg_clk ports, tester budget
set cfg_in_ports [get_ports {
  s_axil_awvalid s_axil_awaddr[*]
  s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready
  s_axil_arvalid s_axil_araddr[*]
  s_axil_rready
  scan_in[7]
}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_in_ports
set_input_delay {*}$cfg_outside -min 0.0 $cfg_in_ports

set cfg_out_ports [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bvalid s_axil_bresp[*]
  s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
  scan_out[7]
}]
set_output_delay {*}$cfg_outside -max 10.0 $cfg_out_ports
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out_ports

# test ports reach both domains
set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max 10.0 $test_ports
set_input_delay {*}$clk_outside -min 0.0 $test_ports
set_input_delay {*}$cfg_outside -max 10.0 -add_delay $test_ports
set_input_delay {*}$cfg_outside -min 0.0 -add_delay $test_ports

# resets
# rst_n and cfg_rst_n drive every register of their domain through the test
# bypass. They are not launched by either clock, so they are bounded to one
# functional clk period instead of a recovery check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no removal check: the tester holds the reset steady around every shift edge
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
