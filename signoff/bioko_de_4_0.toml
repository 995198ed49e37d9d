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
