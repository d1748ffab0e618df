include = "signoff/mfib_bank.limits.toml"
design = "designs/mfib_bank.json"

[files]
synth = "build/mfib_bank/1_synth.v"
def = "build/mfib_bank/final.def"
gds = "build/mfib_bank/final.gds"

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
