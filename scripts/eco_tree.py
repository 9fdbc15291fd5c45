"""Point a patched copy's design description and file list at the copy."""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from grade_designs import graded  # noqa: E402

tree = Path(sys.argv[1])

# Prefix every source path of the copy
def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{tree.as_posix()}/{path}"
    return path

# Rewrite the design description
description_path = tree / "design.json"
description = json.loads(description_path.read_text())
description["files"] = [moved(path) for path in description["files"]]
description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
description["model"] = moved(description["model"])
description_path.write_text(json.dumps(description, indent=2) + "\n")
print(f"eco_tree: {description_path} names {len(description['files'])} design and "
      f"{len(description['bench']['files'])} bench files in the copy")

# Write the 850 MHz grade's description of the copy
grade_path = tree / "designs" / "snoop_slice_850.json"
grade_path.parent.mkdir(exist_ok=True)
grade_path.write_text(graded(description_path))
print(f"eco_tree: wrote {grade_path}")

# Rewrite the file list that synthesis reads
lines = (tree / "rtl" / "files.f").read_text().splitlines()
(tree / "files.f").write_text("".join(moved(line.strip()) + "\n" for line in lines if line.strip()))
print(f"eco_tree: wrote {tree / 'files.f'}")
