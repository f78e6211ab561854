kind = "block"
kit = "asap7"
cells = 98000                  # planned 49,000 placed cells; the ceiling is twice that

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram_32x46 = 0.5
fakeram7_64x28 = 0.5

[timing]
max_delay_ns = 1.176           # a crossing is bounded by one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_burst_cycles"
max = 2700

[[goal]]
figure = "die_area_um2"
max = 24087                    # 189.0 x 127.44 um, the outline that 54% starting utilization gave at the RTL freeze
