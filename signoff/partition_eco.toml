include = "signoff/partition.limits.toml"
design = "designs/partition_eco.json"

# Release 1.2: the bank minimum as an ECO on release 1.1's routed partition
[files]
synth = "build/eco/partition/synth.v"
def = "build/eco/partition/final.def"
gds = "build/eco/partition/final.gds"

[frozen]
start = "build/partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the partition is placed eight times in a floorplan that holds its pins and outline, so the bank minimum is patched into release 1.1's routed layout"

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
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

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

# Release 1.2 targets of the ECO partition. The patch logic of the four banks maps to 688 cells
# (make eco-patch), so at most 860 cells may be added. Setup and hold keep release 1.1's goals,
# and virus power may rise at most 2% over R14's 20.94 mW.
[[goal]]
figure = "cells_added"
max = 860

[[goal]]
figure = "setup_slack_ns"
min = 0.00425

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 21.35
