"""Writes the manifest of a hand-off folder, or checks the folder against it."""
import argparse
import hashlib
import os
import re
import sys

HEADER = ["file", "bytes", "sha256"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(folder, names):
    rows = []
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise SystemExit(f"handoff: FAIL, {path} is missing, so no manifest was written")
        rows.append((name, str(os.path.getsize(path)), digest(path)))
    width = max(len(name) for name, _, _ in rows + [tuple(HEADER)])
    with open(os.path.join(folder, "manifest"), "w") as out:
        for name, size, sha in [tuple(HEADER)] + rows:
            out.write(f"{name:<{width}}  {size:>12}  {sha}\n")
    print(f"handoff: manifest of {len(rows)} files written to {folder}/manifest")


def read(path):
    entries = {}
    with open(path) as manifest:
        lines = manifest.read().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise SystemExit(f"handoff: FAIL, {path} does not begin with the line: {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or "/" in fields[0] or not fields[1].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise SystemExit(f"handoff: FAIL, {path} line {number} is not a file, a size and a checksum: {line}")
        if fields[0] in entries:
            raise SystemExit(f"handoff: FAIL, {path} lists {fields[0]} twice")
        entries[fields[0]] = (int(fields[1]), fields[2])
    return entries


def check(folder, names):
    manifest = os.path.join(folder, "manifest")
    if not os.path.isfile(manifest):
        raise SystemExit(f"handoff: FAIL, {manifest} is missing")
    entries = read(manifest)
    failures = []

    # expected files against the manifest and the folder
    for name in names:
        path = os.path.join(folder, name)
        if name not in entries:
            failures.append(f"{name}: not in the manifest")
        if not os.path.isfile(path):
            failures.append(f"{name}: not in the folder")
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"{name}: empty")
        if name not in entries:
            continue
        listed_size, listed_sha = entries[name]
        if size != listed_size:
            failures.append(f"{name}: {size} bytes, the manifest says {listed_size}")
        sha = digest(path)
        if sha != listed_sha:
            failures.append(f"{name}: checksum {sha} does not match the manifest's {listed_sha}")

    # anything else that the receiver would find
    for name in sorted(set(entries) - set(names)):
        failures.append(f"{name}: in the manifest but not expected")
    for name in sorted(set(os.listdir(folder)) - set(names) - {"manifest"}):
        failures.append(f"{name}: in the folder but not expected")

    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        print(f"handoff: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in {folder}")
        return 1
    print(f"handoff: pass, {len(names)} files present, non-empty and as the manifest lists them")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["write", "check"])
parser.add_argument("folder")
parser.add_argument("names", nargs="+")
options = parser.parse_args()
if options.action == "write":
    write(options.folder, options.names)
else:
    sys.exit(check(options.folder, options.names))
