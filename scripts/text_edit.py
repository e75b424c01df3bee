#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# text_edit.py : one exact line edit in a copied source folder
# ----------------------------------------------------------------------------

import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: text_edit.py 'FILE|OLD|NEW' FOLDER", file=sys.stderr)
        return 2
    try:
        name, old, new = sys.argv[1].split("|")
    except ValueError:
        print(f"text_edit: the edit must be FILE|OLD|NEW: {sys.argv[1]}", file=sys.stderr)
        return 2
    path = os.path.join(sys.argv[2], name)
    try:
        text = open(path).read()
    except OSError as error:
        print(f"text_edit: {error}", file=sys.stderr)
        return 2

    # A line that moved or changed stops the run, so a stale edit never
    # leaves the copy unchanged
    count = text.count(old)
    if count != 1:
        print(f"text_edit: {path} holds the line {count} times, not once", file=sys.stderr)
        return 2
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{path}: {old.strip()} -> {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
