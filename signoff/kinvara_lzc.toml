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

# Bump sources of the specification's floorplan, three crossings under each pad,
# a row a line, written by flow/power/bumps.tcl (make bumps) from the top's M9
# and M8 straps
[power]
sources.VDD = [
  ["M9", 29.340, 18.540], ["M9", 115.740, 18.540], ["M9", 202.140, 18.540], ["M9", 288.540, 18.540], ["M9", 374.940, 18.540], ["M9", 461.340, 18.540], ["M9", 547.740, 18.540],
  ["M9", 18.540, 29.340], ["M9", 29.340, 29.340], ["M9", 104.940, 29.340], ["M9", 115.740, 29.340], ["M9", 191.340, 29.340], ["M9", 202.140, 29.340], ["M9", 277.740, 29.340], ["M9", 288.540, 29.340], ["M9", 364.140, 29.340], ["M9", 374.940, 29.340], ["M9", 450.540, 29.340], ["M9", 461.340, 29.340], ["M9", 536.940, 29.340], ["M9", 547.740, 29.340],
  ["M9", 72.540, 61.740], ["M9", 158.940, 61.740], ["M9", 245.340, 61.740], ["M9", 331.740, 61.740], ["M9", 418.140, 61.740], ["M9", 504.540, 61.740],
  ["M9", 61.740, 72.540], ["M9", 72.540, 72.540], ["M9", 148.140, 72.540], ["M9", 158.940, 72.540], ["M9", 234.540, 72.540], ["M9", 245.340, 72.540], ["M9", 320.940, 72.540], ["M9", 331.740, 72.540], ["M9", 407.340, 72.540], ["M9", 418.140, 72.540], ["M9", 493.740, 72.540], ["M9", 504.540, 72.540],
  ["M9", 29.340, 104.940], ["M9", 115.740, 104.940], ["M9", 202.140, 104.940], ["M9", 288.540, 104.940], ["M9", 374.940, 104.940], ["M9", 461.340, 104.940], ["M9", 547.740, 104.940],
  ["M9", 18.540, 115.740], ["M9", 29.340, 115.740], ["M9", 104.940, 115.740], ["M9", 115.740, 115.740], ["M9", 191.340, 115.740], ["M9", 202.140, 115.740], ["M9", 277.740, 115.740], ["M9", 288.540, 115.740], ["M9", 364.140, 115.740], ["M9", 374.940, 115.740], ["M9", 450.540, 115.740], ["M9", 461.340, 115.740], ["M9", 536.940, 115.740], ["M9", 547.740, 115.740],
  ["M9", 72.540, 148.140], ["M9", 158.940, 148.140], ["M9", 245.340, 148.140], ["M9", 331.740, 148.140], ["M9", 418.140, 148.140], ["M9", 504.540, 148.140],
  ["M9", 61.740, 158.940], ["M9", 72.540, 158.940], ["M9", 148.140, 158.940], ["M9", 158.940, 158.940], ["M9", 234.540, 158.940], ["M9", 245.340, 158.940], ["M9", 320.940, 158.940], ["M9", 331.740, 158.940], ["M9", 407.340, 158.940], ["M9", 418.140, 158.940], ["M9", 493.740, 158.940], ["M9", 504.540, 158.940],
  ["M9", 29.340, 191.340], ["M9", 115.740, 191.340], ["M9", 202.140, 191.340], ["M9", 288.540, 191.340], ["M9", 374.940, 191.340], ["M9", 461.340, 191.340], ["M9", 547.740, 191.340],
  ["M9", 18.540, 202.140], ["M9", 29.340, 202.140], ["M9", 104.940, 202.140], ["M9", 115.740, 202.140], ["M9", 191.340, 202.140], ["M9", 202.140, 202.140], ["M9", 277.740, 202.140], ["M9", 288.540, 202.140], ["M9", 364.140, 202.140], ["M9", 374.940, 202.140], ["M9", 450.540, 202.140], ["M9", 461.340, 202.140], ["M9", 536.940, 202.140], ["M9", 547.740, 202.140],
  ["M9", 72.540, 234.540], ["M9", 158.940, 234.540], ["M9", 245.340, 234.540], ["M9", 331.740, 234.540], ["M9", 418.140, 234.540], ["M9", 504.540, 234.540],
  ["M9", 61.740, 245.340], ["M9", 72.540, 245.340], ["M9", 148.140, 245.340], ["M9", 158.940, 245.340], ["M9", 234.540, 245.340], ["M9", 245.340, 245.340], ["M9", 320.940, 245.340], ["M9", 331.740, 245.340], ["M9", 407.340, 245.340], ["M9", 418.140, 245.340], ["M9", 493.740, 245.340], ["M9", 504.540, 245.340],
  ["M9", 29.340, 277.740], ["M9", 115.740, 277.740], ["M9", 202.140, 277.740], ["M9", 288.540, 277.740], ["M9", 374.940, 277.740], ["M9", 461.340, 277.740], ["M9", 547.740, 277.740],
  ["M9", 18.540, 288.540], ["M9", 29.340, 288.540], ["M9", 104.940, 288.540], ["M9", 115.740, 288.540], ["M9", 191.340, 288.540], ["M9", 202.140, 288.540], ["M9", 277.740, 288.540], ["M9", 288.540, 288.540], ["M9", 364.140, 288.540], ["M9", 374.940, 288.540], ["M9", 450.540, 288.540], ["M9", 461.340, 288.540], ["M9", 536.940, 288.540], ["M9", 547.740, 288.540],
  ["M9", 72.540, 320.940], ["M9", 158.940, 320.940], ["M9", 245.340, 320.940], ["M9", 331.740, 320.940], ["M9", 418.140, 320.940], ["M9", 504.540, 320.940],
  ["M9", 61.740, 331.740], ["M9", 72.540, 331.740], ["M9", 148.140, 331.740], ["M9", 158.940, 331.740], ["M9", 234.540, 331.740], ["M9", 245.340, 331.740], ["M9", 320.940, 331.740], ["M9", 331.740, 331.740], ["M9", 407.340, 331.740], ["M9", 418.140, 331.740], ["M9", 493.740, 331.740], ["M9", 504.540, 331.740],
]
sources.VSS = [
  ["M9", 69.340, 26.140], ["M9", 80.140, 26.140], ["M9", 155.740, 26.140], ["M9", 166.540, 26.140], ["M9", 242.140, 26.140], ["M9", 252.940, 26.140], ["M9", 328.540, 26.140], ["M9", 339.340, 26.140], ["M9", 414.940, 26.140], ["M9", 425.740, 26.140], ["M9", 501.340, 26.140], ["M9", 512.140, 26.140],
  ["M9", 69.340, 36.940], ["M9", 155.740, 36.940], ["M9", 242.140, 36.940], ["M9", 328.540, 36.940], ["M9", 414.940, 36.940], ["M9", 501.340, 36.940],
  ["M9", 26.140, 69.340], ["M9", 36.940, 69.340], ["M9", 112.540, 69.340], ["M9", 123.340, 69.340], ["M9", 198.940, 69.340], ["M9", 209.740, 69.340], ["M9", 285.340, 69.340], ["M9", 296.140, 69.340], ["M9", 371.740, 69.340], ["M9", 382.540, 69.340], ["M9", 458.140, 69.340], ["M9", 468.940, 69.340], ["M9", 544.540, 69.340], ["M9", 555.340, 69.340],
  ["M9", 26.140, 80.140], ["M9", 112.540, 80.140], ["M9", 198.940, 80.140], ["M9", 285.340, 80.140], ["M9", 371.740, 80.140], ["M9", 458.140, 80.140], ["M9", 544.540, 80.140],
  ["M9", 69.340, 112.540], ["M9", 80.140, 112.540], ["M9", 155.740, 112.540], ["M9", 166.540, 112.540], ["M9", 242.140, 112.540], ["M9", 252.940, 112.540], ["M9", 328.540, 112.540], ["M9", 339.340, 112.540], ["M9", 414.940, 112.540], ["M9", 425.740, 112.540], ["M9", 501.340, 112.540], ["M9", 512.140, 112.540],
  ["M9", 69.340, 123.340], ["M9", 155.740, 123.340], ["M9", 242.140, 123.340], ["M9", 328.540, 123.340], ["M9", 414.940, 123.340], ["M9", 501.340, 123.340],
  ["M9", 26.140, 155.740], ["M9", 36.940, 155.740], ["M9", 112.540, 155.740], ["M9", 123.340, 155.740], ["M9", 198.940, 155.740], ["M9", 209.740, 155.740], ["M9", 285.340, 155.740], ["M9", 296.140, 155.740], ["M9", 371.740, 155.740], ["M9", 382.540, 155.740], ["M9", 458.140, 155.740], ["M9", 468.940, 155.740], ["M9", 544.540, 155.740], ["M9", 555.340, 155.740],
  ["M9", 26.140, 166.540], ["M9", 112.540, 166.540], ["M9", 198.940, 166.540], ["M9", 285.340, 166.540], ["M9", 371.740, 166.540], ["M9", 458.140, 166.540], ["M9", 544.540, 166.540],
  ["M9", 69.340, 198.940], ["M9", 80.140, 198.940], ["M9", 155.740, 198.940], ["M9", 166.540, 198.940], ["M9", 242.140, 198.940], ["M9", 252.940, 198.940], ["M9", 328.540, 198.940], ["M9", 339.340, 198.940], ["M9", 414.940, 198.940], ["M9", 425.740, 198.940], ["M9", 501.340, 198.940], ["M9", 512.140, 198.940],
  ["M9", 69.340, 209.740], ["M9", 155.740, 209.740], ["M9", 242.140, 209.740], ["M9", 328.540, 209.740], ["M9", 414.940, 209.740], ["M9", 501.340, 209.740],
  ["M9", 26.140, 242.140], ["M9", 36.940, 242.140], ["M9", 112.540, 242.140], ["M9", 123.340, 242.140], ["M9", 198.940, 242.140], ["M9", 209.740, 242.140], ["M9", 285.340, 242.140], ["M9", 296.140, 242.140], ["M9", 371.740, 242.140], ["M9", 382.540, 242.140], ["M9", 458.140, 242.140], ["M9", 468.940, 242.140], ["M9", 544.540, 242.140], ["M9", 555.340, 242.140],
  ["M9", 26.140, 252.940], ["M9", 112.540, 252.940], ["M9", 198.940, 252.940], ["M9", 285.340, 252.940], ["M9", 371.740, 252.940], ["M9", 458.140, 252.940], ["M9", 544.540, 252.940],
  ["M9", 69.340, 285.340], ["M9", 80.140, 285.340], ["M9", 155.740, 285.340], ["M9", 166.540, 285.340], ["M9", 242.140, 285.340], ["M9", 252.940, 285.340], ["M9", 328.540, 285.340], ["M9", 339.340, 285.340], ["M9", 414.940, 285.340], ["M9", 425.740, 285.340], ["M9", 501.340, 285.340], ["M9", 512.140, 285.340],
  ["M9", 69.340, 296.140], ["M9", 155.740, 296.140], ["M9", 242.140, 296.140], ["M9", 328.540, 296.140], ["M9", 414.940, 296.140], ["M9", 501.340, 296.140],
  ["M9", 26.140, 328.540], ["M9", 36.940, 328.540], ["M9", 112.540, 328.540], ["M9", 123.340, 328.540], ["M9", 198.940, 328.540], ["M9", 209.740, 328.540], ["M9", 285.340, 328.540], ["M9", 296.140, 328.540], ["M9", 371.740, 328.540], ["M9", 382.540, 328.540], ["M9", 458.140, 328.540], ["M9", 468.940, 328.540], ["M9", 544.540, 328.540], ["M9", 555.340, 328.540],
  ["M9", 26.140, 339.340], ["M9", 112.540, 339.340], ["M9", 198.940, 339.340], ["M9", 285.340, 339.340], ["M9", 371.740, 339.340], ["M9", 458.140, 339.340], ["M9", 544.540, 339.340],
]
