# Rules of the KANTELE-CSD top level that every speed grade shares

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_monitor"
lef = "views/thermal_monitor.lef"
lib = { slow = "views/thermal_monitor_ss.lib", typical = "views/thermal_monitor_tt.lib", fast = "views/thermal_monitor_ff.lib" }
model = ["views/thermal_monitor_model.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_bridge*req*", "*u_apb_bridge*ack*", "*in_reset*", "*irq*"]
reason = "four-phase request and acknowledge between pclk and clk, the clk side's reset level and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_bridge*"]
reason = "address, write data and read data are held stable while the synchronized request or acknowledge qualifies them"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "the chain inputs reach only the scan flops' scan input, which scan_en = 0 deselects in the functional mode; the chains' setup is timed in the shift mode and their hold in both"

# Scan shift: half the 10 ns period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# No register of the map has bits 31 to 28 (CONFIG, the widest, ends at bit 27)
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits 31 to 28, so they always read 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31 to 28, so writes to them are ignored"
