# Subcarrier partition, functional mode (ps, fF)

# Core clock
# CLK_PERIOD_PS is the speed grade's period: 941 for 17 GBd, 889 for 18 GBd
set period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Scan enable and test mode stay low in functional operation. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]
# Test mode only bypasses reset synchronizers at the top and is held low here for the same reason.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbol inputs from carrier recovery
set symbol_inputs [get_ports {cr_symbols[*] cr_phase[*] cr_valid}]
set_input_delay {*}$outside -max 430 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

# Symbol outputs to the demapper
set symbol_outputs [get_ports {dm_symbols[*] dm_valid}]
set_output_delay {*}$outside -max 430 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# Spine ports: 60% of the period on the top's side
set spine_budget [expr {round(0.6 * $period)}]

# Spine inputs from the top
set spine_inputs [get_ports {rst_n common_phase[*] common_valid[*] commit_valid[*] commit_quadrant[*] cfg_* scan_in[*]}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Spine outputs to the top
set spine_outputs [get_ports {trace_phase[*] trace_flag[*] trace_acquiring[*] proposal_valid[*] proposal_quadrant[*] event_late[*] scan_out[*]}]
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
