# Top level with four lanes
include = "signoff/kinvara_lzc.limits.toml"
design = "design.json"

[files]
synth = "build/kinvara_lzc/synth/synth.v"
odb = "build/kinvara_lzc/final.odb"
gds = "build/kinvara_lzc/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/kinvara_lzc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kinvara_lzc.shift.sdc"]

# Hardened lane, placed four times
[[macro]]
name = "lzc_lane"
lef = "build/lzc_lane/views/lzc_lane.lef"
gds = "build/lzc_lane/final.gds"
lib = { slow = "build/lzc_lane/views/lzc_lane_slow.lib", fast = "build/lzc_lane/views/lzc_lane_fast.lib", typical = "build/lzc_lane/views/lzc_lane_typical.lib" }

# Memories of the top and of the lanes
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
