#!/usr/bin/env python3
"""The frozen comparison's except list of an ECO configuration, from the ECO report."""

import argparse
import re
import sys

BEGIN = "# EXCEPT BEGIN"
END = "# EXCEPT END"


def names_from_report(path):
    """Removed cells and added flip-flops, as the sign-off prints them."""
    names = []
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and (fields[0] == "removed_cell"
                                 or (fields[0] == "added_cell" and fields[2].startswith("SDF"))):
            names.append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    if not names:
        raise ValueError(f"{path}: no removed cells or added flip-flops")
    return sorted(names)


def block(names):
    lines = [f'{BEGIN} (written by scripts/eco_except.py from the ECO report)', "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="renew the list; else fail if it differs")
    arguments = parser.parse_args()
    try:
        names = names_from_report(arguments.report)
        text = open(arguments.config).read()
        match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.DOTALL)
        if not match:
            raise ValueError(f"{arguments.config}: no except block")
    except (OSError, ValueError) as error:
        print(f"eco_except: FAIL, {error}")
        return 1
    wanted = block(names)
    if match.group(0) == wanted:
        print(f"eco_except: PASS, {len(names)} names in {arguments.config} match the ECO report")
        return 0
    if arguments.write:
        open(arguments.config, "w").write(text[:match.start()] + wanted + text[match.end():])
        print(f"eco_except: wrote {len(names)} names to {arguments.config}")
        return 0
    print(f"eco_except: FAIL, the except list of {arguments.config} differs from the ECO report "
          f"({len(names)} names); renew it with make eco1-except")
    return 1


if __name__ == "__main__":
    sys.exit(main())
