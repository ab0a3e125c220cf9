#!/usr/bin/env python3
"""Design file list"""
import json
import pathlib
import sys

# Print the RTL files that design.json lists, as absolute paths
design_path = pathlib.Path(sys.argv[1]).resolve()
root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads(design_path.read_text())
files = [str((root / name).resolve()) for name in design["files"]]
missing = [name for name in files if not pathlib.Path(name).is_file()]
if missing:
    sys.exit(f"design_files.py: missing {' '.join(missing)}")
print(" ".join(files))
