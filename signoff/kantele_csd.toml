include = ["signoff/kantele_csd.limits.toml", "signoff/kantele_csd.bumps.toml", "signoff/kantele_csd.rules.toml"]
design = "designs/kantele_csd.json"
# The top's layout checks read both levels flat: 259 windows of DRC took over 50 minutes in run T4
patience = 3

[files]
synth = "build/kantele_csd/1_synth.v"
odb = "build/kantele_csd/6_final.odb"
gds = "build/kantele_csd/6_final.gds"

[[macro]]
name = "subcarrier_partition"
lef = "build/subcarrier_partition/subcarrier_partition.lef"
gds = "build/subcarrier_partition/6_final.gds"
lib = { slow = "build/subcarrier_partition/subcarrier_partition_slow.lib", typical = "build/subcarrier_partition/subcarrier_partition_typical.lib", fast = "build/subcarrier_partition/subcarrier_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/kantele_csd.func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/kantele_csd.shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# Clock, reset, test and scan ports in the functional mode: scan ports are held by case analysis there, and the
# resets are asynchronous and bounded by their maximum delay
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
