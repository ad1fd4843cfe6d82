# Fault case for check_package: a hand-over package without the top's SPEF, its other files linked
import os
import shutil
import sys

package, folder = sys.argv[1:3]
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
names = sorted(os.listdir(package))
if "6_final.spef" not in names:
    sys.exit(f"{package} holds no 6_final.spef to leave out")
for name in names:
    path = os.path.abspath(os.path.join(package, name))
    if name != "6_final.spef" and os.path.isfile(path):
        os.symlink(path, os.path.join(folder, name))
