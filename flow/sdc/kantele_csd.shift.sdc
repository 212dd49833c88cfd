# KANTELE-CSD top level, scan shift mode (ps, fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# Scan enable and test mode are held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in every test mode, so both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The resets stay released for the whole shift, since asserting either would clear the chains' flops. With the
# synchronizers bypassed they would otherwise be timed as data against the first synchronizer stage's clock, which
# arrives later than the mean that the port budgets count from.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The monitor's Liberty carries the same numbers at every corner, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */thermal_monitor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */thermal_monitor]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains, half the shift period on the tester's side
# Chains 0 to 50 run on clk and chain 51 on pclk.
set clk_chains {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]
set_input_delay {*}$outside -max 5000 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]
set_output_delay {*}$outside -max 5000 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[51]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[51]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[51]}]

# Other clk ports, half the shift period on the far side
set clk_inputs [get_ports {rst_n cr*}]
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set clk_outputs [get_ports {dm*}]
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Other pclk ports
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# No chain crosses between the clocks, and the functional crossings pass two-flop synchronizers or are held stable
# by them. One shift period bounds them, as in the functional mode's reasoning.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# The crossings have no common edge, so their hold checks have no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
