# KANTELE-CSD top level, functional mode (ps, fF)

# Core clock
# CLK_PERIOD_PS is the speed grade's period: 941 for 17 GBd, 889 for 18 GBd
set period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# Scan enable stays low in functional operation. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]
# Test mode only bypasses the reset synchronizers and is low in functional operation.
set_case_analysis 0 [get_ports test_mode]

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

# Symbol inputs from carrier recovery
set symbol_inputs [get_ports {cr*}]
set_input_delay {*}$outside -max 376 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

# Symbol outputs to the demapper
set symbol_outputs [get_ports {dm*}]
set_output_delay {*}$outside -max 376 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, idle here, half a period on the far side
set scan_budget [expr {$period / 2}]
# Chains 0 to 50 run on clk and chain 51 on pclk.
set clk_chains {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[51]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[51]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[51]}]
# With scan_en at 0 every scan flop's mux selects D, so no chain input reaches a register and no chain output follows
# one. The partitions' timing views still carry their SI setup arcs, and a chain input at the north edge is 450 um from
# partition_6, so the chains' setup is left to the shift mode. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Asynchronous resets
# rst_n and presetn are released through their own synchronizers, so only the assertion needs a bound. One clk period
# keeps it within a cycle at every synchronizer flop, and the hold check has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The APB request, acknowledge, clk-side reset level and interrupt level pass two-flop synchronizers, and the address,
# data and read data they qualify are held stable until the synchronized level is seen. One clk period, the shorter of
# the two, keeps every bit ahead of its qualifier in either direction.
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks pclk]
# The crossings have no common edge, so their hold checks have no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
