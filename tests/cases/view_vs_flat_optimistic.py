# Fault case for view_vs_flat: tables in which the views read a partition input's hold 45.6 ps
# better than flat timing, as bc_data[50] into u_part3 did on top-final-5 (42.4 ps on the views,
# -3.2 ps flat), and one input port group whose hold differs between the two
import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
pins = {
    "view": [("u_part3/bc_data[50]", "input", "max", 120.0), ("u_part3/bc_data[50]", "input", "min", 42.4),
             ("u_part3/bp_data[0]", "output", "max", 300.0), ("u_part3/bp_data[0]", "output", "min", 60.0)],
    "flat": [("u_part3/bc_data[50]", "input", "max", 121.0), ("u_part3/bc_data[50]", "input", "min", -3.2),
             ("u_part3/bp_data[0]", "output", "max", 301.0), ("u_part3/bp_data[0]", "output", "min", 61.0)],
}
ports = {"view": [("scan_in[8]", 18.3), ("rst_n", 90.0)], "flat": [("scan_in[8]", -13.4), ("rst_n", 90.0)]}
for side in ("view", "flat"):
    with open(os.path.join(folder, f"{side}_pins_slow.txt"), "w") as table:
        table.writelines(f"{pin} {direction} {check} {slack}\n" for pin, direction, check, slack in pins[side])
    with open(os.path.join(folder, f"{side}_ports_slow.txt"), "w") as table:
        table.writelines(f"{port} {slack}\n" for port, slack in ports[side])
