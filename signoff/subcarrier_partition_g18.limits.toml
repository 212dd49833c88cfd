# subcarrier_partition_g18: the 18 GBd speed grade of the hardened partition (clk at 1.125 GHz), same outline as subcarrier_partition
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 placed cells

[limits]
ir_drop_pct = 0.4              # the partition's share of the 2% static-drop budget; the top has 1.6

[routing]
top_layer = "M5"               # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # estimate per SRAM for IR analysis

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz, 16 symbols per cycle at 18 GBd
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"        # outline at 53% utilization: (placed cells + six SRAMs) / 0.53 plus the pin margin, 10,357 um2 at RTL freeze
max = 10400
