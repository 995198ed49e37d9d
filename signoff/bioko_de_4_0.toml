include = "signoff/bioko_de_wide.limits.toml"
design = "build/grade_1200_spares_power_wide/src/bioko_de.json"

# release 4.0, release 2.3 with its buffers in four 256x256 macros, built
# in build/grade_1200_spares_power_wide

# The partition is a drop-in for release 2.3's: the same box, ports and
# pins, so that the top's floorplan, pins and bump map stay 2.3's.
[frozen]
start = "build/released/src/build/grade_1200_spares_power/bioko_de/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition replaces release 2.3's inside release 2.3's top, whose wires meet its pins"

[files]
synth = "build/grade_1200_spares_power_wide/bioko_de/1_synth.v"
def = "build/grade_1200_spares_power_wide/bioko_de/final.def"
gds = "build/grade_1200_spares_power_wide/bioko_de/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/bioko_de.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/bioko_de.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/grade_1200_spares_power_wide/src/tb/models/fakeram7_256x256.sv"]

# the views of release 2.3's banks, which the frozen start names; no
# instance of it stands at this level
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

# port budgets, derived from the top's timing in the partition's SDC
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# port-rule tests of the whole engine, on the rest of the copy's RTL
[[extra_bench]]
top = "tb"
timescale = "1ns/1ps"
files = [
  "build/grade_1200_spares_power_wide/src/rtl/bioko_gear_pkg.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sync.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_reset_bypass.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_reset_sync.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_clock_gate.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_clamp_and.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_clamp_or.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sram_128x64.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sram_64x28.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_ingest_queue.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_ingest.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_chunker.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sketch_max.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sketch_queue.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_sketch.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_index.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_regport_host.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_regport_regs.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_regport.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_power.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_rec_out.sv",
  "build/grade_1200_spares_power_wide/src/rtl/bioko_dce.sv",
  "build/grade_1200_spares_power_wide/src/tb/models/fakeram7_128x64.sv",
  "build/grade_1200_spares_power_wide/src/tb/models/fakeram7_64x28.sv",
  "tests/port_rules/tb_port_rules.sv"
]
plusargs = [
  "+test=wake_first_beat",
  "+test=reset_write",
  "+test=sketch_stall",
  "+test=pair_time_min_copy",
  "+test=pair_time_diagonal",
  "+test=pair_time_near_min_copy",
  "+test=effort_budget",
  "+test=cut_mask_sample",
  "+test=pair_time_short_reach"
]

# coverage exclusions
[[coverage.exclude]]
module = "bioko_de_compare"
text = ["default: begin"]
reason = "state is only ever loaded with the five codes of state_t, starting from IDLE at reset, so the default arm for the three unused codes of its 3-bit encoding is never taken"

[[coverage.exclude]]
module = "bioko_de_emit"
text = ["default: begin"]
reason = "state is only ever loaded with the five codes of state_t, starting from FETCH at reset, so the default arm for the three unused codes of its 3-bit encoding is never taken"

[[coverage.exclude]]
module = "bioko_de_queue"
text = ["if (order_count == 2'd1) begin"]
reason = "the else arm needs a take and a pair event in one cycle with two pairs pending; each side holds at most one pending pair and a pair event needs a side whose previous pair has left the records port, so with both sides pending no pair event can arrive"
