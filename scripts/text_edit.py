#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# text_edit.py : one exact line edit in a copied source folder
# ----------------------------------------------------------------------------

import os
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: text_edit.py FOLDER 'FILE|OLD|NEW' ...", file=sys.stderr)
        return 2
    folder = sys.argv[1]
    for edit in sys.argv[2:]:
        try:
            name, old, new = edit.split("|")
        except ValueError:
            print(f"text_edit: an edit must be FILE|OLD|NEW: {edit}", file=sys.stderr)
            return 2
        path = os.path.join(folder, name)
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
            handle.write(text.replace(old, new.replace("\\n", "\n")))
        print(f"{path}: {old.strip()} -> {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
