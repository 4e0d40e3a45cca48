#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ROOT/steps.tsv holds one line a file: its path under ROOT, a tab, and the step that made it. Every
# file in the level folders must be listed there, and every listed file must exist.
def main(arguments):
    if len(arguments) < 2:
        print("usage: handoff_manifest.py ROOT LEVEL...")
        return 2
    root, levels = arguments[0], arguments[1:]
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], check=True, capture_output=True,
                            text=True).stdout.strip()

    steps = {}
    with open(os.path.join(root, "steps.tsv")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                print(f"handoff_manifest: steps.tsv line {number} is not 'file<TAB>step'")
                return 1
            steps[fields[0]] = fields[1]

    found = set()
    for level in levels:
        for folder, _, files in os.walk(os.path.join(root, level)):
            relative = os.path.relpath(folder, root)
            found.update(os.path.join(relative, name) for name in files)
    unlisted = sorted(found - set(steps))
    missing = sorted(set(steps) - found)
    for path in unlisted:
        print(f"handoff_manifest: {path} was made by no recorded step")
    for path in missing:
        print(f"handoff_manifest: {path} is recorded but missing")
    if unlisted or missing:
        return 1

    rows = []
    for path in sorted(steps):
        full = os.path.join(root, path)
        rows.append([path, str(os.path.getsize(full)), sha256(full), commit, steps[path]])
    with open(os.path.join(root, "MANIFEST.tsv"), "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\tstep\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff_manifest: {len(rows)} files of commit {commit} in {os.path.join(root, 'MANIFEST.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
