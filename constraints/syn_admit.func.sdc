# Top constraints, functional mode (ps, fF)

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# test_mode stays 0, so the clock muxes pass clk and ring_clk and the reset
# synchronizers follow their pins. scan_en stays 0, so the scan muxes pass D
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is parked low while the unit runs.
set_case_analysis 0 [get_ports scan_clk]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% either way.
# It is a leaf of the top only in a flat run, so the derate is set where
# the view is loaded.
if {[llength [get_lib_cells -quiet */fakeram_256x128]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Request interface
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -max 364 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max 364 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# Verdict interface
set_input_delay {*}$core_clock -max 409 [get_ports verdict_ready]
set_input_delay {*}$core_clock -min 0 [get_ports verdict_ready]
set verdict_outputs [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_clock -max 409 $verdict_outputs
set_output_delay {*}$core_clock -min 0 $verdict_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports carry no function in this mode but reach scan flop pins, so
# they are timed like the other ports. Their budgets are short, 100 ps,
# because each chain runs from the south edge to a shard and back, and the
# wires take most of the cycle. scan_in is timed on clk.
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]

# Every chain ends on a ring_clk flop of a shard, so scan_out is timed on
# ring_clk.
set_output_delay {*}$ring_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[*]}]

# A chain can begin on a ring_clk flop of the top's segment, while the
# input budget counts from the mean arrival of clk, about 700 ps into its
# tree. Under the bound between the clocks below, which leaves the trees
# out, that took the whole period from these paths. They get a bound of
# one core period with the latency of both trees counted, as a path on one
# clock would have.
set_max_delay 909 -from [get_ports {scan_in[*]}]

# Asynchronous resets
# rst_n and ring_rst_n reach only the reset synchronizers, which assert at
# once and release on their own clock. The wire from the pin still gets a
# bound of one core period, which keeps the two synchronizers of each reset
# close to the pin and to each other.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n ring_rst_n}]

# A reset pin has no clock, so a hold check against it means nothing.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring-to-core crossing
# The head node's held command word enters the core domain behind its
# toggle, which passes a two-flop synchronizer. The path only needs a bound
# of one core period from launch to capture, whatever the clock trees add.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge returns to the ring domain through a synchronizer as well.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Likewise in the acknowledge direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
