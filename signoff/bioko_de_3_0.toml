include = "signoff/bioko_de_1200.limits.toml"
design = "build/grade_1200_spares_power_square/src/bioko_de.json"

# release 3.0, release 2.3 in a square outline, built in
# build/grade_1200_spares_power_square; the partition is 128.304 x 176.31 um
# in the top's south-east corner, with the eight banks in two rows

[files]
synth = "build/grade_1200_spares_power_square/bioko_de/1_synth.v"
def = "build/grade_1200_spares_power_square/bioko_de/final.def"
gds = "build/grade_1200_spares_power_square/bioko_de/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/bioko_de.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/bioko_de.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/grade_1200_spares_power_square/src/tb/models/fakeram_256x128.sv"]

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
