# Fault case for top_view_checks: the top's timing model with the rising setup constraint of
# s_axil_wdata[0] to s_axil_aclk 5 ps lower than the model's own timing gives
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: top_view_optimistic.py MODEL.lib OUT.lib")
lines = open(sys.argv[1]).read().split("\n")
pin = related = kind = None
for index, line in enumerate(lines):
    text = line.strip()
    match = re.match(r'pin\("([^"]+)"\)', text)
    if match:
        pin = match.group(1)
    match = re.match(r'related_pin : "([^"]+)";', text)
    if match:
        related = match.group(1)
    match = re.match(r"timing_type : (\w+);", text)
    if match:
        kind = match.group(1)
    if (pin, related, kind) == ("s_axil_wdata[0]", "s_axil_aclk", "setup_rising") \
            and text.startswith("rise_constraint"):
        match = re.search(r'values\("([^"]+)"\)', lines[index + 1])
        if not match:
            sys.exit(f"top_view_optimistic: FAIL, no value after line {index + 1} of {sys.argv[1]}")
        value = float(match.group(1))
        lines[index + 1] = lines[index + 1].replace(match.group(1), f"{value - 5:.5f}")
        open(sys.argv[2], "w").write("\n".join(lines))
        print(f"top_view_optimistic: s_axil_wdata[0] setup to s_axil_aclk {value:.3f} -> {value - 5:.3f} ps")
        sys.exit(0)
sys.exit(f"top_view_optimistic: FAIL, {sys.argv[1]} has no rising setup of s_axil_wdata[0] to s_axil_aclk")
