include = ["signoff/bioko_dce_1200.limits.toml", "signoff/bioko_dce.sources.toml"]
design = "build/grade_1200_spares_power_wide/src/design.json"

# release 4.0, release 2.3 with its buffers in four 256x256 macros, built
# in build/grade_1200_spares_power_wide
[files]
synth = "build/grade_1200_spares_power_wide/bioko_dce/1_synth.v"
def = "build/grade_1200_spares_power_wide/bioko_dce/final.def"
gds = "build/grade_1200_spares_power_wide/bioko_dce/final.gds"

# Release 4.0 is a drop-in for release 2.3: its ports, pins, their order and
# outline are release 2.3's routed top's. Everything inside is placed,
# clocked and routed again on the new partition's abstract.
[frozen]
start = "build/released/src/build/grade_1200_spares_power/bioko_dce/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 replaces release 2.3 in the chip without a change at its boundary"

# the specification's power target: two macros read a cycle where release
# 2.3 read four
[[goal]]
figure = "power_mw"
max = 104.0

# release 1.0's counter rule, and a CLEAR that wins over a flagged beat,
# each brought into release 4.0's copy
[[fault]]
patch = "wide_4_0/faults/clear_drops_event.patch"
fails = "bench"

[[fault]]
patch = "wide_4_0/faults/clear_drops_keep_error.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/bioko_dce.func.sdc"]

[[mode]]
name = "sketch"
sdc = ["constraints/grade_1200/bioko_dce.sketch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/bioko_dce.shift.sdc"]

# partition views, one timing view per corner
[[macro]]
name = "bioko_de"
lef = "build/grade_1200_spares_power_wide/bioko_de/abstract/bioko_de.lef"
gds = "build/grade_1200_spares_power_wide/bioko_de/final.gds"
lib = { slow = "build/grade_1200_spares_power_wide/bioko_de/abstract/bioko_de_ss.lib", typical = "build/grade_1200_spares_power_wide/bioko_de/abstract/bioko_de_tt.lib", fast = "build/grade_1200_spares_power_wide/bioko_de/abstract/bioko_de_ff.lib" }
report = "build/signoff/bioko_de_4_0/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["build/grade_1200_spares_power_wide/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/grade_1200_spares_power_wide/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/grade_1200_spares_power_wide/src/tb/models/fakeram7_64x28.sv"]

# ports that the specification gives no budget in the functional modes take
# the tightest of its clk budgets (sketch): the chains are only shifted in
# shift, and the power manager synchronizes pm_sleep_ack
[[timing.port]]
name = ["scan_in*", "scan_out*", "pm_sleep_ack"]
modes = ["func", "sketch"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_host.request"]
reason = "register request level from reg_clk, into u_regport.u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_regs.done"]
reason = "register acknowledge level from clk, into u_regport.u_host.u_done_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
modes = ["func", "sketch"]
reason = "the clk domain's reset into u_regport.u_host.u_clk_reset_sync, a bioko_reset_sync on reg_clk that asserts at once and releases after two reg_clk edges; it holds the register port's acknowledge off while the clk domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_host.request_wr", "u_regport.u_host.request_addr", "u_regport.u_host.request_wdata"]
reason = "captured request, held from acceptance until the acknowledge, read only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_regs.done_rdata"]
reason = "read data, held until the next read, taken only after the acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req"]
reason = "the power manager's request is asynchronous, into u_power.u_request_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["sketch"]
reason = "with VDD_DE off the partition is unclocked and its clamps closed, and rst_n reaches the always-on flops through its unclocked flops only as far as the clamps; the always-on reset tree is the same as in func, where it is verified"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "sketch"]
reason = "asynchronous assertion, release through bioko_reset_sync"

[[crossing]]
scheme = "static"
from = ["u_de.scan_out"]
to = ["scan_out"]
modes = ["func", "sketch"]
reason = "each partition chain ends on an AND with the partition's scan_mode, which is held low outside shift, so u_de.scan_out is constant low in func and sketch; the partition's view has only an arc from its unclocked scan_mode pin, and the four-state netlist runs check the low level"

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
