# Arnsberg-PCBF top after ECO 1 (counter clears), against the released top
# The cells that the ECO removed, with their reason, as frozen exceptions (make eco-frozen)
include = ["signoff/pcbf_top.limits.toml", "signoff/pcbf_top.bumps.toml",
           "signoff/pcbf_top_eco.frozen.toml"]
design = "designs/pcbf_top_eco.json"

# the bench and the mutants simulate all four partitions with the top
patience = 4

related_clocks = [["clk", "axil_clk"]]

[vars]
results = "build/pcbf_top/results/asap7/pcbf_top/eco1"
released = "build/pcbf_top/results/asap7/pcbf_top/base"
part = "build/pcbf_part/results/asap7/pcbf_part/base"

[files]
synth = "build/pcbf_top_eco/results/asap7/pcbf_top/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "pcbf_part"
lef = "$part/pcbf_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/pcbf_part_slow.lib", typical = "$part/pcbf_part_typical.lib", fast = "$part/pcbf_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The platform's model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pcbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcbf_top.shift.sdc"]

# AXI4-Lite, as "Arnsberg-PCBF interface", "AXI4-Lite port" gives it: the response is OKAY or
# SLVERR, so its low bit is always 0, and address bits 1..0 are ignored.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the response is OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1..0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 11 are stitched after global placement, and chains 0 to 7 pass through the partitions"

# The ECO changes logic only where the patch does, and keeps everything else of the released top.
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300
