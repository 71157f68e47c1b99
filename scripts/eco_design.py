import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
