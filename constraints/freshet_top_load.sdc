source /opt/signoff/sdc.tcl

# Load of the test-control chain, ahead of the first shift of every scan
# test: scan_mode 1 and scan_divider_enable 1, and test_clk shifts
# scan_in[180] through count[0], count[1], se_sample and se_retimed to
# scan_out[180]. The sign-off modes hold scan_divider_enable at 0, so this
# is a fourth mode that the project's flat timing checks and the flow's
# hold repair reads; sign-off does not read it.

# test_clk
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# test control
# scan_divider_enable high opens the sampling gate (its test enable), so
# se_sample is clocked on every test_clk edge, one gate after count[1]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_divider_enable]
set_case_analysis 1 [get_ports core_rst_n]

# The group gates pass no pulse during the load: group_enable[g] is
# !scan_divider_enable && ..., so all four enables are 0 (test_control, group
# enables; the testbench's scan-shift check of the top shifts the chain with
# scan_divider_enable high and asserts that no group clock pulses). Their
# outputs, and the clock muxes behind them, carry no clock in this mode.
set_sense -type clock -stop_propagation [get_pins u_test_control/u_group_gate_*/u_icg/GCLK]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# test-control chain, with the port delays of the shift mode
set test [at_mean_arrival test_clk]
set test_chain [expr {128 + 4 * (([llength [get_ports scan_in*]] - 129) / 4)}]
set_input_delay {*}$test -max 1000 [get_ports "scan_in\[$test_chain\]"]
set_input_delay {*}$test -min 0 [get_ports "scan_in\[$test_chain\]"]
set_output_delay {*}$test -max 1000 [get_ports "scan_out\[$test_chain\]"]
set_output_delay {*}$test -min 0 [get_ports "scan_out\[$test_chain\]"]
