# Bioko-DCE top level, 1.2 GHz grade in the square outline (release 3.0): the always-on logic on VDD, with the VDD_DE partition as a hardened block.
kind = "block"
kit = "asap7"
cells = 68000                  # ceiling: twice the top level's own estimate of 34,000 cells

[limits]
ir_drop_pct = 2.0              # 3% at 1.25 times the peak is 2.4% at the peak, shared 2.0 top and 0.4 partition

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 2.3          # the 2 mW budget scaled by 1.2 / 1.06 and rounded up
fakeram7_64x28 = 1.2           # the 1 mW budget, scaled alike

[[timing.clock]]
name = ["clk"]
modes = ["func", "sketch"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "sketch"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["in_*"]
modes = ["func", "sketch"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rec_*"]
modes = ["func", "sketch"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["sk_*"]
modes = ["func", "sketch"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "sketch"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "sketch"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_pair_cycles"   # from the workload's line 'FIGURE pair_cycles N'
max = 2150

[[goal]]
figure = "die_area_um2"        # 1.0:1 at 53%: release 2.3's 20,410 um2 of contents fill 52.9% of 196.56 x 196.29 um
max = 38600

[[goal]]
figure = "die_width_um"        # sqrt(20,410 / 0.53) = 196.24 um, up to the 0.432 um width grid
min = 196.559
max = 196.561

[[goal]]
figure = "die_height_um"       # 727 rows of 0.27 um: 728 rows would make the die 38,636 um2
min = 196.289
max = 196.291

[[goal]]
figure = "power_mw"            # release 2.3's target: 20% less beyond the SRAM budgets than release 2.2
max = 114.2
