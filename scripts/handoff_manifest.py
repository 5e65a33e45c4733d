#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py  Manifest of the hand-off folder
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import re
import sys
from pathlib import Path

BLOCK = 1 << 20


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(BLOCK), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[],
                        help="folder under --dir that the manifest leaves out (logs)")
    parser.add_argument("entries", nargs="+", metavar="FILE=SOURCE")
    arguments = parser.parse_args()

    problems = []
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", arguments.run):
        problems.append(f"run name '{arguments.run}' is empty or not a plain name")
    if not re.fullmatch(r"[0-9a-f]{40}(\+modified)?", arguments.commit):
        problems.append(f"commit '{arguments.commit}' is not a full hash")

    # Listed files
    rows = []
    listed = set()
    for entry in arguments.entries:
        name, separator, source = entry.partition("=")
        if not separator or not name or not source:
            problems.append(f"entry '{entry}' is not FILE=SOURCE")
            continue
        listed.add(name)
        path = arguments.dir / name
        if not path.is_file():
            problems.append(f"{name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"{name} is empty")
            continue
        rows.append((name, size, path, source))

    # Files that no entry names
    manifest = Path(arguments.out).resolve()
    skipped = {(arguments.dir / folder).resolve() for folder in arguments.skip}
    for folder, subfolders, files in os.walk(arguments.dir):
        subfolders[:] = [sub for sub in subfolders if (Path(folder) / sub).resolve() not in skipped]
        for file in files:
            path = Path(folder) / file
            if path.resolve() == manifest or path.name.startswith(manifest.name):
                continue
            name = path.relative_to(arguments.dir).as_posix()
            if name not in listed:
                problems.append(f"{name} is in the folder but not in the hand-off list")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    partial = manifest.with_name(manifest.name + ".new")
    with open(partial, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "source", "run", "commit"])
        for name, size, path, source in rows:
            digest = sha256(path)
            writer.writerow([name, size, digest, source, arguments.run, arguments.commit])
            print(f"{name:<32} {size:>12,}  {digest[:16]}")
    partial.replace(manifest)
    total = sum(row[1] for row in rows)
    print(f"PASS manifest: {len(rows)} files, {total:,} bytes, run {arguments.run}, commit {arguments.commit}")


if __name__ == "__main__":
    main()
