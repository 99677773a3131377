#!/usr/bin/env python3
"""Splice the changed nets of an ECO into the released DEF."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Yield (name, first line, last line) of each entry of the NETS section."""
    inside = False
    name = None
    for number, line in enumerate(lines):
        if not inside:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            return
        if name is None:
            match = NET_START.match(line)
            if not match:
                raise ValueError(f"line {number + 1}: no net entry: {line.strip()}")
            name, first = match.group(1), number
        if line.rstrip().endswith(";"):
            yield name, first, number
            name = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the released DEF")
    parser.add_argument("routed", help="the ECO session's DEF, with the changed nets routed")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("output", help="the patched DEF")
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    if not changed:
        sys.exit("FAIL the ECO changed no net")
    print(f"splicing {len(changed)} changed nets into {arguments.released}")

    # Take the changed nets' entries from the ECO session
    routed_lines = open(arguments.routed).read().splitlines(keepends=True)
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[first:last + 1]
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"FAIL the ECO session's DEF lacks the nets {' '.join(missing)}")

    # Replace them in the released DEF and append the new ones
    released_lines = open(arguments.released).read().splitlines(keepends=True)
    entries = {name: (first, last) for name, first, last in net_entries(released_lines)}
    replaced = {entries[name][0]: name for name in changed if name in entries}
    added = [name for name in changed if name not in entries]
    output = []
    skip_to = -1
    for number, line in enumerate(released_lines):
        if number <= skip_to:
            continue
        match = re.match(r"^NETS (\d+) ;", line)
        if match:
            output.append(f"NETS {int(match.group(1)) + len(added)} ;\n")
            continue
        if line.startswith("END NETS"):
            for name in added:
                output.extend(routed[name])
        if number in replaced:
            name = replaced[number]
            output.extend(routed[name])
            skip_to = entries[name][1]
            continue
        output.append(line)

    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    for name in changed:
        state = "added" if name in added else "replaced"
        wired = any("ROUTED" in line for line in routed[name])
        print(f"  {name}: {state}, {'routed' if wired else 'no wire'}")
    print(f"PASS patched DEF written to {arguments.output}")


if __name__ == "__main__":
    main()
