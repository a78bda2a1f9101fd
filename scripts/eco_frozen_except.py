#!/usr/bin/env python3
"""Write the [frozen] exceptions of an ECO's sign-off configuration from the cells that its stage added and removed.

Removed cells are those of the old cones and their hold buffers. Added registers and clock gates hang on the clock
tree, and registers that move to a copy of their clock gate change their place in it. The sign-off check compares the final layout with the frozen one and names exactly these, so the list is rewritten
from the ECO stage's own record whenever the ECO changes, and committed with the configuration.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", nargs="+", required=True, help="the ECO stage's cell records")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    removed = []
    registers = []
    for path in arguments.cells:
        with open(path) as record:
            for line in record:
                words = line.split()
                if not words:
                    continue
                if len(words) != 3 or words[0] not in ("added", "removed", "reclocked"):
                    sys.exit(f"eco_frozen_except: cannot read {path}: {line.strip()}")
                name = words[1].replace("\\", "")
                if words[0] == "removed":
                    removed.append(name)
                elif words[0] == "reclocked":
                    registers.append(name)
                elif re.match(r"^(SDF|DFF|ICG)", words[2]):
                    registers.append(name)
    if not removed and not registers:
        sys.exit("eco_frozen_except: the records name no cell")

    with open(arguments.output, "w") as out:
        out.write("# Written by scripts/eco_frozen_except.py from the ECO stage's cell records (make eco-frozen).\n")
        out.write(f"# {len(removed)} cells of the old cones removed, {len(registers)} registers and clock gates added to the clock tree or moved in it.\n")
        out.write("[frozen]\nexcept = [\n")
        for name in sorted(removed) + sorted(registers):
            out.write(f'    "{name}",\n')
        out.write("]\n")


if __name__ == "__main__":
    main()
