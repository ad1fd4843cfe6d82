# Fault case for flat_timing: a small top and partition whose partition parasitics lack the output net
import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
FLOP = "DFFHQNx1_ASAP7_75t_L"

# One flop in the partition, and a flop at each end of the top's path through the four copies
partition = f"""module pcbf_part (clk, d, q);
  input clk;
  input d;
  output q;
  {FLOP} flop (.CLK(clk), .D(d), .QN(q));
endmodule
"""
links = ", ".join(f"link{index}" for index in range(5))
copies = "\n".join(f"  pcbf_part u_part{index} (.clk(clk), .d(link{index}), .q(link{index + 1}));" for index in range(4))
top = f"""module pcbf_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire {links};
  {FLOP} first (.CLK(clk), .D(data_in), .QN(link0));
{copies}
  {FLOP} last (.CLK(clk), .D(link4), .QN(data_out));
endmodule
"""


def spef(design, ports, nets):
    lines = [f'*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "tests"', '*PROGRAM "tests"',
             '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports]
    for net, pins in nets.items():
        lines += ["", f"*D_NET {net} {0.5 * len(pins):.2f}", "*CONN"]
        lines += [f"*{kind} {pin} {direction}" for kind, pin, direction in pins]
        lines += ["*CAP"] + [f"{index + 1} {pin[1]} 0.5" for index, pin in enumerate(pins)]
        lines += ["*RES"] + [f"{index} {pins[0][1]} {pin[1]} 0.05" for index, pin in enumerate(pins[1:], 1)]
        lines += ["*END"]
    return "\n".join(lines) + "\n"


top_nets = {
    "clk": [("P", "clk", "I"), ("I", "first:CLK", "I"), ("I", "last:CLK", "I")]
           + [("I", f"u_part{index}:clk", "I") for index in range(4)],
    "data_in": [("P", "data_in", "I"), ("I", "first:D", "I")],
    "data_out": [("I", "last:QN", "O"), ("P", "data_out", "O")],
    "link0": [("I", "first:QN", "O"), ("I", "u_part0:d", "I")],
    "link4": [("I", "u_part3:q", "O"), ("I", "last:D", "I")],
}
for index in range(1, 4):
    top_nets[f"link{index}"] = [("I", f"u_part{index - 1}:q", "O"), ("I", f"u_part{index}:d", "I")]

# The partition's output net q is left out, so the flop in every copy drives a net without parasitics.
partition_nets = {
    "clk": [("P", "clk", "I"), ("I", "flop:CLK", "I")],
    "d": [("P", "d", "I"), ("I", "flop:D", "I")],
}

constraints = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
"""

files = {
    "pcbf_part.v": partition,
    "pcbf_top.v": top,
    "pcbf_part.spef": spef("pcbf_part", [("clk", "I"), ("d", "I"), ("q", "O")], partition_nets),
    "pcbf_top.spef": spef("pcbf_top", [("clk", "I"), ("data_in", "I"), ("data_out", "O")], top_nets),
    "pcbf_top.sdc": constraints,
    # The case's constraints name no reference register, so these are empty
    "reference_slow.tcl": "set ::port_reference {}\n",
    "reference_fast.tcl": "set ::port_reference {}\n",
}
for name, text in files.items():
    with open(os.path.join(folder, name), "w") as output:
        output.write(text)
