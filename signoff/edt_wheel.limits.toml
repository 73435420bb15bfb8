kind = "block"
kit = "asap7"
# ceiling at twice the planned size of about 65,000 synthesized cells (STAGE_DEPTH 8),
# because synthesis settings alone move the count by half
cells = 130000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram_256x64 = 1.0
fakeram_256x128 = 1.0
fakeregfile_128x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.241
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["rel0_*", "rel1_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_paced_mpps"
min = 300

[[goal]]
figure = "bench_due_mpps"
min = 595

[[goal]]
figure = "macro_area_um2"
min = 18880

# outline at 52% utilization of the frozen design's placed cells, taps and macros
# (28,726 um2), aspect 1.2, with 5.4 um from core to die on every side
[[goal]]
figure = "die_area_um2"
max = 60500
