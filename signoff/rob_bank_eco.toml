include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/bank/synth/netlist.v"
def = "build/bank/eco/final.def"
gds = "build/bank/eco/final.gds"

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
# Taken from the top's port budgets and its wires to this partition.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fp_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "enq_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.1]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.1]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.1]

[[timing.port]]
name = "scan_in[9]"
input_ns = [0.0, 5.1]

[[timing.port]]
name = "scan_out[9]"
output_ns = [0.0, 5.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_bank.func.sdc", "eco/next_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.shift.sdc", "eco/next_stepping.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan cells and stitched into chains after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_address*"]
reason = "ring request words, held from the request until the acknowledge returns, loaded into clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_ok*", "u_ring_node.core_error*", "u_ring_node.core_data*"]
reason = "core answer words, held from the acknowledge until the request falls, loaded into ring_clk on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*", "u_ring_node.acknowledge$*", "u_ring_node.core_ready$*"]
reason = "four-phase request and acknowledge of the ring node, and its core-ready flag, each through a two-flop synchronizer"

[frozen]
start = "build/bank/pnr/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the revision may add and resize cells, and move them by two rows at most"

# REVISION BOUNDS
# At most 3% of the level's cells added or resized. Moves of two rows at most are counted by the
# project's own check, since frozen placement allows none.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added)"
max = 3.0
