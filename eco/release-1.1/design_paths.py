"""Prints a patched copy's design file with its RTL and bench paths taken from the project's root."""
import json
import os
import sys

design_path, source_root = sys.argv[1:]
design = json.load(open(design_path))
design["files"] = [os.path.join(source_root, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source_root, name) for name in design["bench"]["files"]]
missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
if missing:
    sys.exit(f"{design_path}: {len(missing)} files missing, such as {missing[0]}")
print(json.dumps(design, indent=2))
