# Fault case for stage_gap: a copy of a final SPEF without its first ten nets
import sys

source, target = sys.argv[1:3]
dropped = 0
keep = True
with open(source) as spef, open(target, "w") as copy:
    for line in spef:
        if line.startswith("*D_NET"):
            keep = dropped >= 10
            dropped += 1
        if keep:
            copy.write(line)
if dropped < 10:
    sys.exit(f"{source} holds only {dropped} nets")
