# Hand-off derated timing against sign-off

import argparse
import math
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the worst setup and hold slack, in ns, from a file of sta.tsv lines
# Sign-off's own file ends in a line "end", which a cut file lacks.
def worst_slacks(path, ended):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    if ended and (not lines or lines[-1].strip() != "end"):
        fail(f"{path} does not end in the line 'end', so the run was cut short")
    worst = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "worst":
            continue
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: unparsed worst line '{line}'")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack '{fields[2]}'")
        if not math.isfinite(value) or abs(value) > 1e6:
            fail(f"{path}:{number}: no timed path ({fields[2]})")
        if fields[1] in worst:
            fail(f"{path}:{number}: a second worst {fields[1]} slack")
        worst[fields[1]] = value
    for side in ("max", "min"):
        if side not in worst:
            fail(f"{path} gives no worst {side} slack")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--compare", nargs=4, action="append", required=True,
                    metavar=("MODE", "CORNER", "DERATED_TSV", "SIGNOFF_TSV"))
arguments = parser.parse_args()

# Compare each mode and corner
failures = 0
rows = []
for mode, corner, derated_file, signoff_file in arguments.compare:
    print(f"comparing {arguments.level} {mode} at {corner}: {derated_file} with {signoff_file}")
    derated = worst_slacks(Path(derated_file), ended=False)
    signoff = worst_slacks(Path(signoff_file), ended=True)
    for check, side in (("setup", "max"), ("hold", "min")):
        ours = derated[side] * 1000
        theirs = signoff[side] * 1000
        difference = ours - theirs
        rows.append((mode, corner, check, ours, theirs, difference))
        if abs(difference) > arguments.tolerance_ps:
            print(f"FAIL: {arguments.level} {mode} {corner} {check}: derated {ours:+.2f} ps, "
                  f"sign-off {theirs:+.2f} ps, {difference:+.2f} ps over {arguments.tolerance_ps} ps")
            failures += 1

# Report the table
print(f"  {'mode':6} {'corner':8} {'check':6} {'derated ps':>11} {'sign-off ps':>12} {'diff ps':>8}")
for mode, corner, check, ours, theirs, difference in rows:
    print(f"  {mode:6} {corner:8} {check:6} {ours:+11.2f} {theirs:+12.2f} {difference:+8.2f}")
largest = max(abs(row[5]) for row in rows)
print(f"signoff {arguments.level}: {len(rows)} worst slacks compared, largest difference {largest:.2f} ps, "
      f"{failures} over {arguments.tolerance_ps} ps")
if failures:
    print(f"FAIL: derated timing of {arguments.level} against sign-off")
    sys.exit(1)
print(f"PASS: derated timing of {arguments.level} against sign-off")
