include = "signoff/aoe_slice.limits.toml"
design = "designs/aoe_slice.json"

[files]
synth = "build/aoe_slice/1_2_yosys.v"
odb = "build/aoe_slice/6_final.odb"
gds = "build/aoe_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/aoe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/aoe_slice_shift.sdc"]

# every port is registered inside; the top takes at least 60% of the period on both sides, and its shortest
# share into a port is at most 13% (115 ps at hdr_valid), flow/sdc/aoe_slice.sdc
[[timing.port]]
name = "*"
input_pct = [13, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.3

[[macro]]
name = "fakeregfile_32x46"
lef = "build/macros/lef/fakeregfile_32x46.lef"
lib = "build/macros/lib/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight segments after global placement"

[power]
workload = "test=workload"
