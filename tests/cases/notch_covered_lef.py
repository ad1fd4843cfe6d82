# Fault case for notch_trial: the top's abstract with each layer's obstruction widened to the whole
# bounding rectangle and no outline, as write_abstract_lef -bloat_occupied_layers writes it
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: notch_covered_lef.py IN.lef OUT.lef")
text = open(sys.argv[1]).read()
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not size or not obstruction:
    sys.exit(f"notch_covered_lef: FAIL, {sys.argv[1]} has no SIZE or no OBS")
layers = [layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if layer != "OVERLAP"]
if not layers:
    sys.exit(f"notch_covered_lef: FAIL, no obstruction layer in {sys.argv[1]}")
cover = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n" for layer in layers)
text = text[:obstruction.start(1)] + cover.rstrip("\n") + text[obstruction.end(1):]
open(sys.argv[2], "w").write(text)
print(f"notch_covered_lef: {len(layers)} layers covered over {size.group(1)} x {size.group(2)} um")
