# Lanesboro-ACU, combining atomic unit, 1.2 GHz speed grade: the specification's limits with the core clock
# at 833 ps; every other bar as in acu.limits.toml
kind = "block"
kit = "asap7"

# planned size is about 52,000 placed cells; the ceiling is twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at full read and write rate: 2.5 mW at 1.06 GHz, scaled with the access rate to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.83

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.028]

# fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.040, 0.040]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.040, 0.040]

# request link
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

# return link
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

# every port in scan shift, a fifth of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained rate of one request beat a cycle
[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 1000

# request beat to return beat without bank contention
[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 18

# eight banks, one row update a bank each cycle when rows spread across the banks
[[goal]]
figure = "bench_row_updates_per_kcycle"
min = 8000

# outline frozen at 56% starting utilization, 100.818 x 150.120 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 15135
