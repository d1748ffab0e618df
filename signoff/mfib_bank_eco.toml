include = "signoff/mfib_bank.limits.toml"
design = "eco/mfib_bank/design.json"

# The trial's fix in metal alone, on the routed partition of the release: the netlist is compared with
# the trial RTL's own synthesis, and the layout with the release's.
[files]
synth = "build/eco/mfib_bank/1_synth.v"
def = "build/eco/mfib_bank/final.def"
gds = "build/eco/mfib_bank/final.gds"

[frozen]
start = "build/mfib_bank/final.def"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The bench runs the partition inside the top, whose filters need their model too.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Two runs carry the name workload, and power takes the one with ordinary traffic.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/mfib_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.378]
output_ns = [0.0, 0.462]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
