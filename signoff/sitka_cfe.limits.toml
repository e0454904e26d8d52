kind = "block"
kit = "asap7"
cells = 24000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.071]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.10, 1.06]
against = "pin"

[[timing.port]]
name = "eg_ready"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_client_mchar_per_s"
min = 850

[[goal]]
figure = "die_area_um2"
max = 98410
