include = "signoff/partition_narrow.limits.toml"
design = "designs/partition_narrow.json"

# Release 1.4: the narrow derivative's square partition, laid out anew from the ECO's synthesis of
# the patched sources
[files]
synth = "build/eco/partition/synth.v"
def = "build/narrow/partition/final.def"
gds = "build/narrow/partition/final.gds"

# The constraints read the partition's input window from the mode variable
[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc", "constraints/partition_drivers.sdc"]
vars = { PARTITION_INPUT_PS = "240" }

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc", "constraints/partition_drivers.sdc"]

# SRAM, read through its run-time view without internal and leakage power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/srams/fakeregfile_128x64.lib"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Partition port budgets, split with the top's spine: the partition keeps 240 ps in and 250 ps out,
# and the spine gives up the rest (the plan's section on the narrow derivative)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.730]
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

# The derivative's margins at each level
[[goal]]
figure = "setup_slack_ns"
min = 0.0045

[[goal]]
figure = "hold_slack_ns"
min = 0.005
