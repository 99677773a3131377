#!/usr/bin/env python3
"""Patched sources of an ECO variant."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def touched_files(patch):
    """Paths that a patch for patch -p1 changes, from its +++ lines."""
    paths = []
    for line in patch.read_text().splitlines():
        match = re.match(r"^\+\+\+ (\S+)", line)
        if match:
            path = match.group(1)
            if path == "/dev/null":
                sys.exit(f"FAIL {patch} removes a file, which an ECO cannot")
            paths.append(pathlib.PurePosixPath(*pathlib.PurePosixPath(path).parts[1:]))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", type=pathlib.Path, help="the ECO's source patch, for patch -p1")
    parser.add_argument("design", type=pathlib.Path, help="the level's design file")
    parser.add_argument("folder", type=pathlib.Path, help="the variant's folder")
    parser.add_argument("sources", nargs="+", help="the level's synthesis sources")
    arguments = parser.parse_args()

    # Copy the files that the patch touches and apply it to the copies
    paths = touched_files(arguments.patch)
    if not paths:
        sys.exit(f"FAIL {arguments.patch} changes no file")
    source = arguments.folder / "source"
    if source.exists():
        shutil.rmtree(source)
    for path in paths:
        target = source / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if pathlib.Path(path).exists():
            shutil.copyfile(path, target)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source)],
                             stdin=arguments.patch.open(), capture_output=True, text=True)
    print(applied.stdout, end="")
    if applied.returncode != 0:
        print(applied.stderr, end="")
        sys.exit(f"FAIL {arguments.patch} does not apply to the committed sources")
    patched = {str(path): str(source / path) for path in paths}
    for path in paths:
        print(f"patched {path} into {source / path}")

    # Write the design file with the patched copies in place of the committed files
    design = json.loads(arguments.design.read_text())
    used = set()

    def replace(files):
        for index, name in enumerate(files):
            if name in patched:
                files[index] = patched[name]
                used.add(name)

    replace(design["files"])
    replace(design["bench"]["files"])
    design_file = arguments.folder / "design.json"
    design_file.write_text(json.dumps(design, indent=1) + "\n")
    print(f"design file with the patched sources written to {design_file}")

    # List the synthesis sources
    sources = [patched.get(name, name) for name in arguments.sources]
    used.update(name for name in arguments.sources if name in patched)
    (arguments.folder / "sources.txt").write_text(" ".join(sources) + "\n")
    others = sorted(set(patched) - used)
    if others:
        print(f"patched files that neither the design file nor synthesis reads: {' '.join(others)}")
    print(f"PASS {len(paths)} patched files, {len(sources)} synthesis sources")


if __name__ == "__main__":
    main()
