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

# Release 1.1 targets of the partition, each against release 1.0's run R11: at most half of its
# growth from 26,126 synthesized to 33,328 placed cells, cell area and virus power below its
# 5,187.4 um2 and 21.22 mW, setup at SS at least its +4.3 ps, and hold at FF at least +5 ps
[[goal]]
figure = "placed_cells"
max = 29700

[[goal]]
figure = "cell_area_um2"
max = 5187.3

[[goal]]
figure = "power_mw"
max = 21.21

[[goal]]
figure = "setup_slack_ns"
min = 0.00425

[[goal]]
figure = "hold_slack_ns"
min = 0.005
