import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
