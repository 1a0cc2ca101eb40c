include = ["signoff/resolver.limits.toml", "signoff/resolver.sources.toml"]
design = "designs/resolver_eco.json"
patience = 3

# Release 1.2: release 1.1's top layout with the bank minimum ECO partition merged in
[files]
synth = "build/resolver/synth.v"
def = "build/eco/resolver/final.def"
gds = "build/eco/resolver/final.gds"

# The start is release 1.1's own top database, a file of its own of the same layout. The ECO
# partition's views needed no change of the top, so a DEF written from it would equal the final
# DEF byte for byte, which the check refuses; and the check's OpenROAD can't open the layout
# tool's database schema. make writes the database in the schema that the check reads, from
# release 1.1's final DEF (build/eco/resolver/start.odb).
[frozen]
start = "build/eco/resolver/start.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
reason = "the top keeps release 1.1's layout and takes the ECO partition's views and layout, so only a scripted timing ECO of hold buffers and sizes may change it"

[[mode]]
name = "func"
sdc = ["constraints/resolver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/resolver_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/srams/fakeregfile_128x64.lib"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Hardened ECO partition, placed eight times
[[macro]]
name = "partition"
lef = "build/eco/partition/partition.lef"
gds = "build/eco/partition/final.gds"
lib = { slow = "build/eco/partition/partition_ss.lib", typical = "build/eco/partition/partition_tt.lib", fast = "build/eco/partition/partition_ff.lib" }
report = "build/signoff/partition_eco/report.json"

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
