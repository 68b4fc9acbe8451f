# Compression lane partition
include = "signoff/lzc_lane.limits.toml"
design = "designs/lzc_lane.json"

[files]
synth = "build/lzc_lane/synth/synth.v"
odb = "build/lzc_lane/final.odb"
gds = "build/lzc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lzc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lzc_lane.shift.sdc"]

# Port budgets: the top takes 70% of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Lane memories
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

# The top bit of each FSE state register is loaded with a constant 1, which
# synthesis keeps as a tie in place of the register
[[retimed]]
registers = ["u_entropy.s4_state[0][6]", "u_entropy.s4_state[1][6]", "u_entropy.s4_state[2][6]"]
reason = "u_entropy.s4_state[c][6] is always loaded with 1 (the state lies in 64 to 127), so synthesis replaces the register by a constant; what it feeds rests on the random runs"

# Memories of the top, for the top's bench in which the lane is tested
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
