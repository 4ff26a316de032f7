include = ["signoff/rob_top.limits.toml", "signoff/rob_top.power.toml"]
design = "design.json"

[files]
synth = "build/top/synth/netlist.v"
def = "build/top/eco/final.def"
gds = "build/top/eco/final.gds"

# NEXT STEPPING
# The next stepping's rules (hold uncertainty 10 ps, transition 90 ps on
# data nets) stand in eco/next_stepping.sdc, read last in each mode below.
# The command takes neither as a limit of this configuration: the locked
# limits file sets timing.max_slew_ns, which may not be set again, and its
# [[timing.clock]] entries come first and bind, so that an entry here with a
# hold uncertainty of 10 ps bound nothing (a configuration without the next
# stepping's SDC then passed the sdc check; runs/revision_limits.rst).
# make check-revision-config checks that each mode reads that SDC and that
# it states both rules.

# PORT BUDGETS
# The locked budgets cover functional mode. Shift mode keeps the same port timing, and every port has the
# same driver and load. Scan ports carry data in shift mode only, with 5 ns outside the block, and keep a
# bound of one period less 10 ps in functional mode (the SDC writes 10 ps; the budget asks at least 5 ps).
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fp_*"
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.426]

[[timing.port]]
name = "enq_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.551]

[[timing.port]]
name = "tag_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.466]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[29]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[29]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[39]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[39]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[49]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[49]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[59]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[59]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[65]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[65]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.005]
output_ns = [0.0, 0.005]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc", "eco/next_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc", "eco/next_stepping.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rob_bank"
lef = "build/bank/eco/rob_bank.lef"
gds = "build/bank/eco/final.gds"
report = "build/signoff/rob_bank_eco/report.json"
lib = { slow = "build/bank/eco/rob_bank.ss.lib", typical = "build/bank/eco/rob_bank.tt.lib", fast = "build/bank/eco/rob_bank.ff.lib" }

[[macro]]
name = "rob_tagger"
lef = "build/tagger/eco/rob_tagger.lef"
gds = "build/tagger/eco/final.gds"
report = "build/signoff/rob_tagger_eco/report.json"
lib = { slow = "build/tagger/eco/rob_tagger.ss.lib", typical = "build/tagger/eco/rob_tagger.tt.lib", fast = "build/tagger/eco/rob_tagger.ff.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["tag_rsp_bucket[10]", "tag_rsp_bucket[11]", "tag_rsp_bucket[22]", "tag_rsp_bucket[23]", "tag_rsp_bucket[34]", "tag_rsp_bucket[35]", "tag_rsp_bucket[46]", "tag_rsp_bucket[47]"]
reason = "the two high bits of each lane's response bucket are its lane number"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan cells and stitched into chains after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset from outside, taken into ring_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_node.request_write*", "u_registers.u_node.request_address*"]
reason = "ring request words, held from the request until the acknowledge returns, loaded into clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_node.core_ok*", "u_registers.u_node.core_error*", "u_registers.u_node.core_data*"]
reason = "core answer words, held from the acknowledge until the request falls, loaded into ring_clk on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_node.request$*", "u_registers.u_node.acknowledge$*", "u_registers.u_node.core_ready$*"]
reason = "four-phase request and acknowledge of the ring node, and its core-ready flag, each through a two-flop synchronizer"

[frozen]
start = "build/top/fix/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the revision may add and resize cells, and move them by two rows at most"

# REVISION BOUNDS
# At most 3% of the level's cells added or resized. Moves of two rows at most are counted by the
# project's own check, since frozen placement allows none.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added)"
max = 3.0
