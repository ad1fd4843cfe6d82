# Arnsberg-PCBF partition (pcbf_part)
include = "signoff/pcbf_part.limits.toml"
design = "designs/pcbf_part.json"

# about 66,000 placed cells, eight banks and the register file
patience = 2

[vars]
results = "build/pcbf_part/results/asap7/pcbf_part/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The partition is tested where it stands, so the bench also holds the corner turn's SRAMs.
[[macro]]
name = "fakeram_256x128"

# The platform's model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pcbf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcbf_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"

# Port budgets, derived from the top's as the integration notes give them. Every partition port
# meets a register on both sides, and the top's side takes 600 ps of each cycle.
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The reset comes from the top's copy at the array centre.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "id_strap*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"                         # the clock port
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# tester timing in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
