"""Patched copy of the frozen sources for a functional ECO.

The copy is assembled in a scratch folder, and only files whose content changed are written to
the destination, so make sees new dates only where something really changed.
"""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SOURCES = ["rtl", "tb", "model", "tests/cases", "design.json"]


def prefixed(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def copy_design(source, destination, prefix):
    design = json.loads(source.read_text())
    design["files"] = prefixed(design["files"], prefix)
    design["model"] = f"{prefix}/{design['model']}"
    bench = design["bench"]
    bench["files"] = prefixed(bench["files"], prefix)
    bench["data"] = prefixed(bench["data"], prefix)
    destination.write_text(json.dumps(design, indent=2) + "\n")


def sync(scratch, destination):
    written = 0
    for path in sorted(scratch.rglob("*")):
        if path.is_dir() or "__pycache__" in path.parts:
            continue
        target = destination / path.relative_to(scratch)
        if target.exists() and filecmp.cmp(path, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        written += 1
    for source in SOURCES:
        for path in sorted((destination / source).rglob("*")):
            if "__pycache__" in path.parts:
                continue
            if path.is_file() and not (scratch / path.relative_to(destination)).exists():
                path.unlink()
                written += 1
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("destination", type=Path)
    parser.add_argument("patches", type=Path, nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    prefix = args.destination.as_posix().rstrip("/")
    with tempfile.TemporaryDirectory() as folder:
        scratch = Path(folder)
        for source in SOURCES:
            path = root / source
            if path.is_dir():
                shutil.copytree(path, scratch / source, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copyfile(path, scratch / source)

        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-i",
                                     str(root / patch)], cwd=scratch, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"make_copy: {patch} does not apply\n{result.stdout}{result.stderr}")

        # cases come from the patched model
        shutil.rmtree(scratch / "tests" / "cases")
        subprocess.run([sys.executable, str(scratch / "model" / "gen_cases.py")], check=True,
                       stdout=subprocess.DEVNULL)

        copy_design(scratch / "design.json", scratch / "design.json", prefix)
        args.destination.mkdir(parents=True, exist_ok=True)
        written = sync(scratch, args.destination)
    print(f"patched copy in {prefix}: {len(args.patches)} patches, {written} files written")


if __name__ == "__main__":
    main()
