# Bioko-DCE VDD_DE partition, 1.2 GHz grade (release 2.0): compare-extend engine, emitter and the eight buffer banks.
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the partition's own estimate of 14,000 cells

[limits]
ir_drop_pct = 0.4              # the partition's share of 2.4% at the peak (3% at 1.25 times the peak)

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 5.7          # the 5 mW budget scaled by 1.2 / 1.06 and rounded up

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
