kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["req_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_lookups_per_kclk"
min = 1000

[[goal]]
figure = "bench_probes_per_klookup"
min = 2500

[[goal]]
figure = "bench_latency_two_probes"
max = 32

[[goal]]
figure = "bench_round_trip"
max = 9

[[goal]]
figure = "die_area_um2"
max = 180000
