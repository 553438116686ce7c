# Maloja-PCE: limits of the specification

kind = "block"
kit = "asap7"
cells = 110000                     # planned size: the first synthesis at the shortest correlator gave 108,422

[limits]
ir_drop_pct = 3.0                  # per rail, at SS

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5  # each two-clock FIFO macro
macro_mw.fakeram_256x64 = 2.0      # each ephemeris SRAM

# Functional clocks: setup uncertainty 3% of each period, hold 8 ps

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = ["clk_div2", "bb_clk"]
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.008, 0.05426]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.61690
uncertainty_ns = [0.008, 0.10851]

[[timing.clock]]
name = ["clk_rf"]
modes = ["func"]
period_ns = 4.06901
uncertainty_ns = [0.008, 0.12208]

[[timing.clock]]
name = ["clk_gnss"]
modes = ["func"]
period_ns = 6.10948
uncertainty_ns = [0.008, 0.18329]

# Scan shift: every clock at 100 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional port budgets: the outside's share of the period

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 1.83]
output_ns = [0.0, 1.83]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bb_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["gnss_*"]
modes = ["func"]
input_ns = [0.0, 3.05]
output_ns = [0.0, 3.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: the tester's share of the shift period

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and static test inputs

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: 8 complex samples every 9 core cycles in each direction

[[goal]]
figure = "bench_ul_samples_per_9_cycles"
min = 8.0

[[goal]]
figure = "bench_dl_samples_per_9_cycles"
min = 8.0

# Outline, fixed at RTL freeze: 225.72 x 188.46 um, 1.2:1 at 53% starting utilization

[[goal]]
figure = "die_area_um2"
min = 42535.0
max = 42545.0
