include = ["signoff/mfib.limits.toml", "signoff/mfib.bumps.toml"]
design = "design.json"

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
