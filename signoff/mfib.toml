include = ["signoff/mfib.limits.toml", "signoff/mfib.bumps.toml"]
design = "design.json"

# The constraint audit of func at SS walks the paths of each of the top's 57,438 timed endpoints in one
# thread. On the layout of release 1.0 it took 36 minutes alone (signoff --only sdc,exceptions,clocks,constrained
# -j 4) and 38 minutes inside a whole run at -j 8, against the 60-minute time-out that every tool gets. A
# machine of the same kind under load did not finish it in 60, so every time-out is tripled.
patience = 3

# The partition's views: from its placement for the early runs, from its routed database for sign-off.
[vars]
bank_views = "build/mfib/bank_views"

[files]
synth = "build/mfib/1_synth.v"
def = "build/mfib/final.def"
gds = "build/mfib/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "mfib_bank"
lef = "$bank_views/mfib_bank.lef"
gds = "build/mfib_bank/final.gds"
lib = { slow = "$bank_views/mfib_bank_slow.lib", typical = "$bank_views/mfib_bank_typical.lib", fast = "$bank_views/mfib_bank_fast.lib" }

# Two runs carry the name workload, and power takes the one with ordinary traffic.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/mfib.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib.shift.sdc"]

# The registers are words, so the byte address's two low bits select nothing (Interface, APB).
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB byte address bits 1:0, which the specification ignores because every register is a 32-bit word"

# CROSSINGS
# The APB bridge and the core meet in a four-phase handshake (Specification, Control): the request and the
# acknowledge cross through two-stage synchronizers, and everything that they carry is held stable
# until the far side has seen them.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req", "u_config.core_ack", "u_config.core_busy"]
reason = "handshake request into the core and its acknowledge and busy flag into the APB side, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_in_reset"]
reason = "the core's reset state, shown in the APB status register, through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset into a two-flop synchronizer and a register: assertion and release both reach the domain a few clock edges late, with its clock running"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous APB reset into a two-flop synchronizer and a register: assertion and release both reach the domain a few clock edges late, with its clock running"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_write", "u_apb.hold_wdata", "u_apb.core_reg", "u_apb.g_data[*].word"]
to = ["u_config.held_write", "u_config.held_wdata", "u_config.held_reg", "u_config.held_data"]
reason = "request fields held by the APB side while its request is high; the core loads them through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_error", "u_config.core_rdata", "u_config.g_result[*].word", "u_config.core_update"]
to = ["u_apb.pslverr", "u_apb.prdata", "u_apb.g_data[*].word", "u_apb.g_data[*].u_data_icg.u_cell.ENA"]
reason = "response fields held by the core while its acknowledge is high and through a core reset; the APB side loads them on the synchronized acknowledge"

# The partitions' scan inputs run from the west edge straight to their first scan flop, which takes
# them only with scan_en high; the functional mode holds scan_en low.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data, which the partitions' first scan flops take only in the shift mode, where it is timed against the tester's clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# The scan ports carry nothing in the functional mode and take the request figures there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The bump file is written by the grid stage and committed for the power check.
[[rebuilt]]
committed = "signoff/mfib.bumps.toml"
built = "build/mfib/mfib.bumps.toml"
