# The flow's constraints with two faults that the placement checks in
# continuous integration must stop on: an output left without its delay, so
# its endpoint is unconstrained, and a port name that matches nothing.
source constraints/flow.sdc
unset_output_delay -clock clk [get_ports phase_tlast]
set_input_delay 1.0 -clock clk [get_ports adc_sample]
