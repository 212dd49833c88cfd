# Rules of the subcarrier partition that every speed grade shares

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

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

# The partition has no reset synchronizer to bypass, so test mode reaches only the top's logic. The port stays so
# that every partition and the top share one scan and test interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode bypasses the reset synchronizers, which are all at the top; the port keeps the partition's test interface equal to the top's"
