include = ["signoff/subcarrier_partition.limits.toml", "signoff/subcarrier_partition.rules.toml"]
design = "designs/subcarrier_partition.json"

[files]
synth = "build/subcarrier_partition/1_synth.v"
odb = "build/subcarrier_partition/6_final.odb"
gds = "build/subcarrier_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/subcarrier_partition.func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/subcarrier_partition.shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# Budgets of the symbol ports: 376 ps outside the top plus the top's port buffer and wire
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Spine ports: 60% of the period on the top's side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
