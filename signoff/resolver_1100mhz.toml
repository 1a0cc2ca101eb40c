include = ["signoff/resolver_1100mhz.limits.toml", "signoff/resolver_1100mhz.sources.toml"]
design = "designs/resolver_1100mhz.json"
patience = 3

# Release 1.3: the 1.1 GHz grade of release 1.2's top, built again from synthesis of the patched
# sources at 909 ps in release 1.1's floorplan, with the grade partition
[files]
synth = "build/grade/resolver/synth.v"
def = "build/grade/resolver/final.def"
gds = "build/grade/resolver/final.gds"

# The grade drops into the chip's floorplan of release 1.1, so its ports, pins, pin order and
# outline are release 1.1's; placement, clock tree and routing are new
[frozen]
start = "build/resolver/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes release 1.1's place in the chip floorplan, which holds the top's pins, bumps and outline"

# The constraints read the core period from the mode variable
[[mode]]
name = "func"
sdc = ["constraints/resolver_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/resolver_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/srams/fakeregfile_128x64.lib"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Hardened grade partition, placed eight times; its timing views come from its sign-off extraction
[[macro]]
name = "partition"
lef = "build/grade/partition/partition.lef"
gds = "build/grade/partition/final.gds"
lib = { slow = "build/grade/partition/partition_ss.lib", typical = "build/grade/partition/partition_tt.lib", fast = "build/grade/partition/partition_ff.lib" }
report = "build/signoff/partition_1100mhz/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the scan port gates added with them hold every partition scan input at 0 while scan_mode is low, so functional mode compares the partitions with those inputs at 0; make scan-resolver shifts through every chain"

# Reserved record bits
[[allow]]
what = "unread_input"
names = ["tri_data[225]", "tri_data[226]", "tri_data[227]", "tri_data[228]", "tri_data[229]", "tri_data[230]", "tri_data[231]", "tri_data[232]", "tri_data[233]", "tri_data[234]", "tri_data[235]", "tri_data[236]", "tri_data[237]", "tri_data[238]", "tri_data[239]", "tri_data[240]", "tri_data[241]", "tri_data[242]", "tri_data[243]", "tri_data[244]", "tri_data[245]", "tri_data[246]", "tri_data[247]", "tri_data[248]", "tri_data[249]", "tri_data[250]", "tri_data[251]", "tri_data[252]", "tri_data[253]", "tri_data[254]", "tri_data[255]"]
reason = "bits 255 to 225 of a record are reserved and ignored, as the interface specifies under Record"

# Resets enter through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.update_request*", "u_apb.core_acknowledge*", "u_apb.status_request*", "u_control.update_acknowledge*", "u_control.core_request*", "u_control.status_acknowledge*", "u_control.core_running*"]
reason = "four-phase handshake levels between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.update_holding*", "u_apb.status_select*", "u_control.status_value*"]
reason = "held data sampled under the enable that follows the handshake's synchronizer"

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
