# Shard constraints, shift mode (ps, fF)

# scan_clk reaches both clock ports through the top's clock muxes
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode is held at 1 for the whole test.
set_case_analysis 1 [get_ports test_mode]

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
set scan_clock [at_mean_arrival scan_clk]

# Scan chains and enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# Functional ports still launch and capture on scan_clk at the top
set functional_inputs [get_ports {req_valid req_data[*] res_credit rst_n xring_rst_n ring_in_valid ring_in_data[*] ring_rst_n xcore_rst_n}]
set_input_delay {*}$scan_clock -max 4000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs

# The request bus gives the same least delay in this mode as in functional mode.
set_input_delay {*}$scan_clock -min 40 [get_ports {req_valid req_data[*]}]
set functional_outputs [get_ports {req_credit res_valid res_data[*] cfg_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs
