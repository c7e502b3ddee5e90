# gmp-fast: the 1.2 GHz speed grade of the point-set grouping and max-pool unit,
# one flat ASAP7 hard macro on the footprint of the 1.06 GHz grade
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# supply current assumed for each SRAM macro in the static drop, scaled from
# 3 mW and 2 mW at 1.06 GHz to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 3.40
macro_mw.fakeregfile_128x64 = 2.27

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# write ports from the MLP engine and neighbor search, abutting on the west;
# the port budgets stay absolute at the faster clock
[[timing.port]]
name = ["feat_*", "list_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# group output to the next layer's buffer across the NPU
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port on cfg_clk; cfg_rst_n is an asynchronous reset and stays out of this budget
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift: 30% of the shift period each way for the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload at three groups in flight: one group per 50 cycles,
# on groups of 32 distinct neighbors, 33 reads per slice
[[goal]]
figure = "bench_cycles_per_group"
max = 50

[[goal]]
figure = "bench_groups_in_flight"
min = 3
max = 3

# every slice's latency from its last read to the reorder buffer
[[goal]]
figure = "bench_max_slice_latency"
max = 13

# outline fixed at RTL freeze: die 204.336 x 129.600 um, core 1.6:1 at 52%
[[goal]]
figure = "die_area_um2"
min = 26481.9
max = 26482.0
