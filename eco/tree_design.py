import json
import sys

# DESIGN FILE OF THE PATCHED COPY
# Every path in the copy's design.json is relative to the copy, and the
# sign-off command reads paths from the repository's root.
tree = sys.argv[1].rstrip("/")
with open(f"{tree}/design.json") as stream:
    design = json.load(stream)


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=1)
print()
