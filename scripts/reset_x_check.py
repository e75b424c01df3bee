#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_x_check.py : copy of the top with the core reset tied off
# -----------------------------------------------------------------------------
"""Writes the failing input of the reset check: the top with the rst_n pin
of its core reset synchronizer tied inactive, so that the clk domain is never
reset. Exits non-zero unless exactly one connection was replaced."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.rst_n(\s*)\(\s*rst_n\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="RTL file of the top")
    parser.add_argument("out", help="file to write")
    args = parser.parse_args()

    with open(args.top) as source:
        text = source.read()
    tied, count = CONNECTION.subn(r".rst_n\1(1'b1)", text)
    if count != 1:
        sys.exit(f"{args.top}: expected one .rst_n (rst_n) connection, found {count}")

    with open(args.out, "w") as target:
        target.write(tied)
    print(f"{args.out}: rst_n of the core reset synchronizer tied inactive")


if __name__ == "__main__":
    main()
