# Kinvara-LZC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                    # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                # 3% per rail shared: 2% top, 1% in a lane

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_2048x39 = 6.0 }

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# record input; its outside share applies in both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# compressed output; its outside share applies in both directions
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# reset, status and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload, bank conflicts included
[[goal]]
figure = "bench_bytes_per_cycle"
min = 3.0
