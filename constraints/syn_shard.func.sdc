# Shard constraints, functional mode (ps, fF)

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test_mode is static and 0 outside test, as the top drives it.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 outside shift, so the scan flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Dispatch interface
set dispatch_inputs [get_ports {req_valid req_data[*] res_credit}]
set_input_delay {*}$core_clock -max 500 $dispatch_inputs

# The top's request bus reaches the nearest shards 33 to 39 ps after
# their mean at FF (make shard-budgets, run top-t11), and the shard's hold
# margin of 15 ps covers the rest of the least delay.
set_input_delay {*}$core_clock -min 40 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports res_credit]
set result_outputs [get_ports {req_credit res_valid res_data[*] cfg_ready}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Core-domain resets
set core_resets [get_ports {rst_n xring_rst_n}]
set_input_delay {*}$core_clock -max 500 $core_resets
set_input_delay {*}$core_clock -min 0 $core_resets

# The scan ports carry nothing in this mode but still reach scan flop pins
# and the last flop of each chain, so they keep budgets on clk.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Ring interface and ring-domain resets
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n xcore_rst_n}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Ring-to-core crossing. The toggle passes a two-flop synchronizer and the
# command word is held until it is acknowledged, so one core period from
# launch to capture is enough, whatever the clock trees add.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge returns to the ring domain through a synchronizer as well.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so a hold check between them has
# no meaning. The bounds above stay.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Likewise for the acknowledge direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
