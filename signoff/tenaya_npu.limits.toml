# Tenaya-NPU video enhancement engine: the specification's limits for the
# block tenaya_npu, laid out flat. Every figure below is the
# specification's; nothing here follows the implementation, except the
# outline, which was fixed at RTL freeze. Modes: func (functional) and
# shift (scan shift).

kind = "block"
kit = "asap7"

# Planned size: about 82,000 cells, the specification's estimate.
cells = 82000

[limits]
ir_drop_pct = 2.5               # static IR drop, each rail

[routing]
top_layer = "M7"                # signal and clock on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]                # assumed macro power for IR
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0
fakeram7_256x32 = 1.0
fakeram7_64x256 = 1.0

# ---- Clocks. The first entry that matches a clock binds. ----
[[timing.clock]]
name = ["clk"]                  # core clock, 10x the 148.5 MHz pixel clock
modes = ["func"]
period_ns = 0.6734              # 1.485 GHz
uncertainty_ns = [0.008, 0.020] # [hold, setup]

[[timing.clock]]
name = ["ring_clk"]             # register ring, asynchronous to clk
modes = ["func"]
period_ns = 5.0                 # 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]                    # scan shift: every clock at 200 MHz
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]                    # any other clock, in any mode
uncertainty_ns = [0.008, 0.020]

# ---- Ports. The first entry that matches a port and has the key binds. ----
[[timing.port]]
name = ["s_axis_*"]             # west edge: the front end abuts
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["m_axis_*"]             # east edge: the compositor sits across the die
modes = ["func"]
output_ns = [0.0, 0.340]
load_ff = 10

[[timing.port]]
name = ["ring_*"]               # north edge, on ring_clk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                    # scan shift at 200 MHz: tester budgets
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                    # every input's driver and every output's load, every mode
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ---- Goals, from the testbench's FIGURE lines (workload run). ----
[[goal]]
figure = "bench_quad_interval_cycles"   # sustained input interval, cycles per quad
max = 42

[[goal]]
figure = "latency_over_bound_cycles"    # latency against 5 packed lines + 24 quad intervals
value = "bench_latency_cycles - 5 * bench_line_cycles - 24 * bench_quad_interval_cycles"
max = 0

[[goal]]
figure = "bench_latency_spread_cycles"  # latency is fixed to the cycle
max = 0

# ---- Outline, fixed at RTL freeze (commit d1ad8fd). ----
# 62% starting utilization at 1.6 : 1 gave a core of 301.104 x 188.19 um
# and a die of 304.56 x 190.35 um (57,972.996 um2).
[[goal]]
figure = "die_area_um2"
min = 57900.0
max = 57973.0

[[goal]]
figure = "die_aspect_ratio"             # rectangle, long along the data flow
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
