kind = "block"
kit = "asap7"
# planned logic cells with four f/g units per path, the count of the first synthesis at full size
cells = 150000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeregfile_64x64 = 5.0

# decoder clock, eight times the 122.88 MHz sample clock
[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "dclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register port clock, asynchronous to dclk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: LLR input, the demapper abuts this edge
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# east edge: result output, the DCI parser sits across a channel
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# north edge: register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# a full N=512, K=164 decode, the worst over valid E
[[goal]]
figure = "bench_full_decode_cycles"
max = 1100

# the resumed decode at the second payload size, the worst pairing
[[goal]]
figure = "bench_resume_decode_cycles"
max = 660

# last LLR to result, N=512, decoder idle and output ready
[[goal]]
figure = "bench_latency_cycles"
max = 1300

# 144 candidates at two sizes in one 0.5 ms slot of 491,520 dclk cycles
[[goal]]
figure = "slot_cycles"
value = "bench_pair_cycles * 144"
max = 491520

# outline fixed at RTL freeze: 54% starting utilisation, about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 47900
