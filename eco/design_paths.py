import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
