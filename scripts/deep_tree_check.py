#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# deep_tree_check.py : deep-tree period of the shapes run
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Release 1.1 limit for back-to-back trees of 511 nodes at two lanes, under
# the 8,170 cycles a unit that one engine has (Sarissa-PDE Specification,
# section 4.1).
LIMIT_CYCLES = 7760
PATTERN = re.compile(r"^DEEP_TREE_CYCLES\b(.*)$")


def main():
    parser = argparse.ArgumentParser(description="Holds the deep-tree period of a bench log to its limit.")
    parser.add_argument("log", help="log of the run +test=shapes +case=shapes")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="cycles a unit, at most")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            found = [match.group(1).strip() for match in map(PATTERN.match, handle) if match]
    except OSError as error:
        print(f"deep tree: cannot read the log: {error}")
        return 2
    if len(found) != 1:
        print(f"deep tree: {len(found)} DEEP_TREE_CYCLES lines in {arguments.log}, expected exactly 1")
        return 2
    if not re.fullmatch(r"\d+", found[0]):
        print(f"deep tree: unreadable figure '{found[0]}' in {arguments.log}")
        return 2

    cycles = int(found[0])
    passed = cycles <= arguments.limit
    print(f"deep tree {'PASS' if passed else 'FAIL'}: {cycles} cycles a unit, limit {arguments.limit}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
