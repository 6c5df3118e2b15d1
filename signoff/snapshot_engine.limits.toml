kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["hw_*", "hr_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["dst_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.0

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 7

[[goal]]
figure = "bench_min_passthrough_cycles"
min = 2

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 2

[[goal]]
figure = "destage_occupancy"
value = "bench_destages_in_flight - bench_order_entries"
min = 0

[[goal]]
figure = "die_area_um2"
min = 22440.0
max = 22451.0
