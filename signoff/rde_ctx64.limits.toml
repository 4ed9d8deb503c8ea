kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x256 = 1.8
fakeram7_256x32 = 1.0
fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["in_valid", "in_header", "in_meta"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_valid", "out_header", "out_meta"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pass_rate_pct"
min = 99.5

[[goal]]
figure = "bench_single_pass_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 44383
