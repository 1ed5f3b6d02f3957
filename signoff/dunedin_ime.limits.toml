# Dunedin-IME sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.2
fakeram7_64x256 = 1.5

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.057]

# Clocks, scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.057]

# West edge: read issue and write request, scheduler adjacent
[[timing.port]]
name = ["ri_*", "wq_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# West edge: plaintext toward the host
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 4.0

# East edge: read return, write out and credits, PHY-side logic across the channel
[[timing.port]]
name = ["rr_*", "wo_*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# North edge: AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Resets, clocks and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput: the line interval times the round-unit count is at most 40 cycles
[[goal]]
figure = "line_interval_x_round_units"
value = "bench_line_interval_cycles * bench_round_units"
max = 40.0

# Round-unit count accepted after trial synthesis
[[goal]]
figure = "bench_round_units"
min = 3
max = 5

# Keystream complete within 64 cycles of issue: lines whose return 64 cycles after issue found it incomplete
[[goal]]
figure = "bench_keystream_late_lines"
max = 0

# Return beat at the east port to plaintext at the west port, worst over all runs
[[goal]]
figure = "bench_max_return_latency_cycles"
max = 5

# Outline fixed at RTL freeze: 147.204 x 219.780 um die, 1.5:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 32352.0
max = 32353.0
