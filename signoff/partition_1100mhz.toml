include = "signoff/partition_1100mhz.limits.toml"
design = "designs/partition_1100mhz.json"

# Release 1.3: the 1.1 GHz grade of release 1.2's partition, built again from synthesis of the
# patched sources at 909 ps in release 1.1's floorplan
[files]
synth = "build/grade/partition/synth.v"
def = "build/grade/partition/final.def"
gds = "build/grade/partition/final.gds"

# The grade drops into the chip's floorplan of release 1.1, so its ports, pins, pin order and
# outline are release 1.1's; placement, clock tree and routing are new
[frozen]
start = "build/partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is placed eight times in release 1.1's chip floorplan, which holds the partition's pins and outline"

# The constraints read the core period from the mode variable
[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc", "constraints/partition_drivers.sdc"]
vars = { CORE_PERIOD_PS = "909", PARTITION_INPUT_PS = "220" }

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc", "constraints/partition_drivers.sdc"]

# SRAM, read through its run-time view without internal and leakage power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/srams/fakeregfile_128x64.lib"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Partition port budgets, split with the top's spine at 909 ps: the partition keeps 220 ps in and
# 250 ps out, and the spine gives up the rest (the plan's section on the grade)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.659]
output_ns = [0.0, 0.629]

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

# The grade's margins at each level
[[goal]]
figure = "setup_slack_ns"
min = 0.0045

[[goal]]
figure = "hold_slack_ns"
min = 0.005
