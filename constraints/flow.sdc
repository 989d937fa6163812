source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
# clk gated to the high half after the middle edge of each cfg_clk cycle, the
# rising edge of clk at which cfg_clk falls (edges 3, 4 and 7 of clk: a rise
# at 10 ns, a fall at 15 ns, period 20 ns). It opens the configuration logic's
# reset latch, so the timer launches its paths from that edge alone.
create_generated_clock -name clk_mid -source [get_ports clk] -edges {3 4 7} \
  [get_pins u_mid_gate.u_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.3 [get_clocks {clk cfg_clk clk_mid}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk clk_mid}]

# clock-path slew
# 0.17 ns at the slow corner is about 150 ps at typical, sign-off's limit
# on clock pins, at the least slowing tree pin of release 1.3 (1.179 times).
set_max_transition 0.17 -clock_path [get_clocks {clk cfg_clk clk_mid}]

# cfg_clk is divided outside the block, so transfers between the clocks also
# carry the 0.5 ns skew that the chip may leave between the two clock ports;
# clk_mid is clk gated inside the block
foreach from {clk clk_mid} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks cfg_clk] -setup 0.8
  set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks $from] -setup 0.8
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks cfg_clk] -hold 0.55
  set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks $from] -hold 0.55
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# clk: samples
set sample_ports [get_ports {adc_valid adc_shot adc_sync adc_data[*]}]
set_input_delay {*}$clk_outside -max 4.5 $sample_ports
set_input_delay {*}$clk_outside -min 0.0 $sample_ports

# clk: trace bus
set trace_in_ports [get_ports {trace_in_valid trace_in_data[*]}]
set_input_delay {*}$clk_outside -max 5.0 $trace_in_ports
set_input_delay {*}$clk_outside -min 0.0 $trace_in_ports

set trace_out_ports [get_ports {trace_out_valid trace_out_data[*]}]
set_output_delay {*}$clk_outside -max 5.0 $trace_out_ports
set_output_delay {*}$clk_outside -min 0.0 $trace_out_ports

# clk: phase stream
set_input_delay {*}$clk_outside -max 4.0 [get_ports phase_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports phase_tready]

set phase_out_ports [get_ports {phase_tvalid phase_tdata[*] phase_tuser[*] phase_tlast}]
set_output_delay {*}$clk_outside -max 4.0 $phase_out_ports
set_output_delay {*}$clk_outside -min 0.0 $phase_out_ports

# cfg_clk: axi4-lite
set axil_in_ports [get_ports {
  s_axil_awvalid s_axil_awaddr[*]
  s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready
  s_axil_arvalid s_axil_araddr[*]
  s_axil_rready
}]
set_input_delay {*}$cfg_outside -max 8.0 $axil_in_ports
set_input_delay {*}$cfg_outside -min 0.0 $axil_in_ports

set axil_out_ports [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bvalid s_axil_bresp[*]
  s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_output_delay {*}$cfg_outside -max 8.0 $axil_out_ports
set_output_delay {*}$cfg_outside -min 0.0 $axil_out_ports

# test ports, chain 7 on cfg_clk
set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max 2.0 $test_ports
set_input_delay {*}$clk_outside -min 0.0 $test_ports
set_input_delay {*}$cfg_outside -max 2.0 -add_delay $test_ports
set_input_delay {*}$cfg_outside -min 0.0 -add_delay $test_ports

set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 2.0 $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_input_delay {*}$cfg_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]

set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 2.0 $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out
set_output_delay {*}$cfg_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers,
# or every register of their domain through the test bypass. Bound them to one
# clk period instead of recovery against a clock that does not launch them.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no removal check: the synchronizer takes up the release in functional mode,
# and the tester holds the reset steady around every shift edge
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# reset latches
# An assertion can pass a reset latch at any time while its clock is high, up
# to the closing edge, but the timer launches a latch's paths at its opening
# edge and gives them the full period. The core latch (clk) and the
# configuration logic's latch (clk_mid) are open for half a clk period, so
# their paths are bounded to 5.0 ns and a register always takes the reset at
# the next edge of its clock. At a register the timer still subtracts the
# clock uncertainty from these bounds.
set_max_delay 5.0 -from [get_cells u_core_reset.u_latch]
set_max_delay 5.0 -from [get_cells u_config_reset.u_latch]
# The three ready outputs take the configuration logic's latch too, which
# must lower them 8.0 ns, the output delay, before the cfg_clk edge that
# follows the middle edge, less the 0.8 ns between the clocks: 1.2 ns after
# the latch opens. A bound to a port drops the latency of the output delay's
# reference pin from the required time, while the arrival keeps the latch's
# clock latency, so the bound is counted from the latch's clock pin; the
# clk_mid gate is balanced on the mean arrival of clk, which the cfg_clk tree
# matches. On a port the timer subtracts the output delay from the bound but
# not the uncertainty, so the bound is 10.0 ns less 0.8 ns.
# u_ready_reset.u_first (cfg_clk) keeps the timer's own checks, which hold the
# ready outputs past the handshake edge at which it opens.
set_max_delay 9.2 -ignore_clock_latency -from [get_cells u_config_reset.u_latch] \
  -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
