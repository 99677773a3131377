"""Write the egress timing probe's programs as vector cases.

Usage: egress_cases.py FOLDER. Writes FOLDER/tests/cases/morph for three
loops of REPEAT 255; OUT with every PE flagged, and FOLDER/headers/tests/cases/morph
for the same loop with no PE flagged, so that the top testbench's morph test
runs each of them from its own folder with the reference model's beats.
"""

import sys
from pathlib import Path
from random import Random

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import gen_cases  # noqa: E402


def write(folder, flagged):
    gen_cases.CASES = Path(folder) / "tests" / "cases"
    gen_cases.CASES.mkdir(parents=True, exist_ok=True)
    rng = Random(808)
    lines = [gen_cases.random_line(rng)]
    out = "OUT #0x5A" if flagged else "OUT #0x5A ?F1"
    source = ["WAIT", "CMP.FALSE F1, R0, R0", "NOPS 1"] + ["REPEAT 255", out] * 3 + ["HALT"]
    gen_cases.write_case("morph", source, lines, (0, 0), window=1)


def main():
    folder = Path(sys.argv[1])
    write(folder, True)
    write(folder / "headers", False)


if __name__ == "__main__":
    main()
