# Bioko-DCE VDD_DE partition, 1.2 GHz grade with its buffers in four 256x256 macros (release 4.0): compare-extend engine, emitter and the four buffer macros.
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the partition's own estimate of 15,000 cells with the row logic of the wide buffers

[limits]
ir_drop_pct = 0.4              # the partition's share of 2.4% at the peak (3% at 1.25 times the peak)

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 11.4        # two banks' 5.7 mW budgets: it holds and reads in one access the bits of two 256x128 banks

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
