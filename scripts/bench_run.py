#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_run.py    Plusargs of the bench runs in design.json
# ----------------------------------------------------------------------------

import argparse
import json
import sys

RELEASE_WORD = "+expected_id="


def stop(message):
    print("bench run: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


def entries(path="design.json"):
    try:
        with open(path) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop("no bench plusargs in %s: %s" % (path, error))
    if not runs or not all(isinstance(run, str) for run in runs):
        stop("the bench plusargs of %s are not a list of strings" % path)

    # Every run carries the same expected ID
    found = set()
    for run in runs:
        words = [word for word in run.split() if word.startswith(RELEASE_WORD)]
        if len(words) != 1:
            stop("run '%s' gives %d %s words, expected 1" % (run, len(words), RELEASE_WORD))
        found.add(words[0])
    if len(found) != 1:
        stop("the runs give different expected IDs: %s" % ", ".join(sorted(found)))
    return runs


def expected_id(path="design.json"):
    run = entries(path)[0]
    return next(word for word in run.split() if word.startswith(RELEASE_WORD))[len(RELEASE_WORD):]


def matching(words, path="design.json"):
    """The one run that holds every word given."""
    chosen = [run for run in entries(path) if set(words) <= set(run.split())]
    if len(chosen) != 1:
        stop("%d runs hold %s, expected 1" % (len(chosen), " ".join(words)))
    return chosen[0]


def run_name(run):
    """The run's name as sign-off gives it."""
    return ",".join(word[1:] for word in run.split())


def main():
    parser = argparse.ArgumentParser(description="Prints bench runs of design.json.")
    parser.add_argument("words", nargs="*", help="plusargs that pick one run, such as +test=shapes")
    parser.add_argument("--name", action="store_true", help="print the run's name instead of its plusargs")
    parser.add_argument("--all", action="store_true", help="print every run, one a line")
    parser.add_argument("--expected-id", action="store_true", help="print the expected ID that every run gives")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    if args.expected_id:
        print(expected_id(args.design))
        return
    if args.all:
        runs = entries(args.design)
    elif args.words:
        runs = [matching(args.words, args.design)]
    else:
        stop("give plusargs of a run, --all or --expected-id")
    for run in runs:
        print(run_name(run) if args.name else run)


if __name__ == "__main__":
    main()
