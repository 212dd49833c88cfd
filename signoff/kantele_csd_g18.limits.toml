# kantele_csd_g18: the 18 GBd speed grade of the KANTELE-CSD top level (clk at 1.125 GHz), same layout rules, ports and outline as kantele_csd
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.6              # the top's share of the 2% static-drop budget; each partition has 0.4

[routing]
top_layer = "M7"               # the top routes signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.thermal_monitor = 0.84     # 1.2 mA from VDD

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz, 16 symbols per cycle at 18 GBd
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0                # APB at 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cr*"
modes = ["func"]
input_ns = [0.0, 0.376]        # from carrier recovery
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dm*"
modes = ["func"]
output_ns = [0.0, 0.376]       # to the demapper
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_throughput_words_per_cycle"   # FIGURE throughput_words_per_cycle, sustained workload
min = 1.0

[[goal]]
figure = "bench_symbol_latency_cycles"        # FIGURE symbol_latency_cycles: symbol in to corrected symbol out
max = 136

[[goal]]
figure = "bench_commit_latency_cycles"        # FIGURE commit_latency_cycles: a partition's trace to its returned commit
max = 28

[[goal]]
figure = "die_area_um2"        # eight partitions at 53% utilization, channels of at most 12 um, spine and port strips; 123,154 um2 at RTL freeze
max = 125000
