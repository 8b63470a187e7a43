#!/usr/bin/env python3
# Patched RTL copy

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"patch_rtl: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--patch", action="append", required=True,
                    help="a patch, applied in the order given; may be repeated")
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = Path.cwd()
design = json.loads(Path(args.design).read_text())
out = Path(args.out)
patches = [Path(name).resolve() for name in args.patch]
for name, patch in zip(args.patch, patches):
    if not patch.is_file():
        fail(f"no patch {name}")

# copy the frozen RTL
copy = out / "source"
if copy.exists():
    shutil.rmtree(copy)
for name in design["files"]:
    source = root / name
    if not source.is_file():
        fail(f"no RTL file {name}")
    target = copy / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)
print(f"patch_rtl: copied {len(design['files'])} files to {copy}")

# apply each patch exactly, with no fuzz and no offset guessing
for name, patch in zip(args.patch, patches):
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=copy, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{name} does not apply to the RTL")
    if "offset" in result.stdout or "fuzz" in result.stdout:
        fail(f"{name} applies only with an offset or fuzz")
    if list(copy.rglob("*.rej")) or list(copy.rglob("*.orig")):
        fail(f"{name} left rejected hunks")

# describe the copy: its RTL, the same bench, model and clocks
design["files"] = [str(copy / name) for name in design["files"]]
(out / "design.json.tmp").write_text(json.dumps(design, indent=2) + "\n")
(out / "design.json.tmp").rename(out / "design.json")
print(f"patch_rtl: wrote {out / 'design.json'}")
