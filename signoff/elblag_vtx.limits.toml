# Elblag-VTX sign-off limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power per macro, as the specification assumes
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram7_64x256 = 1.5

[timing]
max_delay_ns = 0.709

# Main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Video inputs from the abutting scaler
[[timing.port]]
name = "vid*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# MAC past the east edge
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# PTP time from the timer across the die
[[timing.port]]
name = "ptp_time*"
modes = ["func"]
input_ns = [0.0, 0.390]

# APB and interrupt
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Drive and load at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained compressed throughput, per encoder, all four streams compressed
[[goal]]
figure = "pixels_per_encoder_kcycle"
value = "bench_compressed_pixels_per_kcycle / bench_encoders"
min = 475

# Rate loop and raw path latencies, worst over every run
[[goal]]
figure = "bench_max_rate_loop_cycles"
max = 6

[[goal]]
figure = "bench_max_raw_path_cycles"
max = 7

# Outline fixed at RTL freeze, 745.794 x 126.36 um die at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 94240
