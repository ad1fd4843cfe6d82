# Fault cases for breakdown: one hold buffer renamed, and a power table with a row cut (openroad -python)
import os
import re
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit tests/cases/breakdown_faults.py RESULTS INSTANCES_TSV FOLDER")
results, instances, folder = (os.path.abspath(path) for path in sys.argv[1:])

# One hold buffer under a name that no rule knows
renamed = os.path.join(folder, "renamed")
os.makedirs(renamed, exist_ok=True)
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(results, "6_final.odb"))
block = database.getChip().getBlock()
target = next(inst for inst in block.getInsts() if re.fullmatch(r"hold\d+", inst.getName()))
print(f"breakdown_faults: {target.getName()} renamed to stray_{target.getName()}")
target.rename(f"stray_{target.getName()}")
odb.write_db(database, os.path.join(renamed, "6_final.odb"))
spef = os.path.join(renamed, "6_final.spef")
if not os.path.lexists(spef):
    os.symlink(os.path.join(results, "6_final.spef"), spef)

# The power table with its hundredth row cut after the cell's name
cut = os.path.join(folder, "cut")
os.makedirs(cut, exist_ok=True)
with open(instances) as source, open(os.path.join(cut, "instances.tsv"), "w") as target_table:
    for number, line in enumerate(source, start=1):
        if number == 100:
            line = "\t".join(line.split("\t")[:2]) + "\n"
            print(f"breakdown_faults: line 100 cut to {line.strip()}")
        target_table.write(line)
report = os.path.join(cut, "report.json")
if not os.path.lexists(report):
    os.symlink(os.path.join(os.path.dirname(os.path.dirname(instances)), "report.json"), report)
