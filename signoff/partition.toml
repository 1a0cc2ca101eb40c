include = "signoff/partition.limits.toml"
design = "designs/partition.json"

[files]
synth = "build/partition/synth.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc", "constraints/partition_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc", "constraints/partition_drivers.sdc"]

# SRAM, read through its run-time view without internal and leakage power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/srams/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Partition port budgets, split with the top's spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.770]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
workload = "test=workload,seed=9"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
