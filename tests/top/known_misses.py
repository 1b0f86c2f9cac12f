#!/usr/bin/env python3
import argparse
import os
import re
import sys

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
NAME = re.compile(r"^[a-z0-9][a-z0-9_-]*$")


def read_list(path):
    listed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not NAME.match(name) or not reason.strip():
                sys.exit(f"{path}:{number}: a line must hold a check name and its reason")
            listed[name] = reason.strip()
    return listed


def main():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="known-miss prefix of the run, for example top-control")
    parser.add_argument("--label", required=True, help="run name printed ahead of every message")
    parser.add_argument("--lenient", action="store_true", help="a listed check that passes is not a failure")
    parser.add_argument("--list", default=os.path.join(root, "tests", "known_misses.txt"))
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        lines = [line.rstrip("\n") for line in open(arguments.log)]
    except OSError as error:
        lines = []
        print(f"{arguments.label}: {arguments.log}: {error.strerror}")
    result = RESULT.match(lines[-1]) if lines else None
    if not result:
        print(f"{arguments.label}: no result line")
        print("0 passed, 1 failed")
        return 1
    passed, failed = int(result.group(1)), int(result.group(2))

    failures = {}
    for line in lines:
        if line.startswith("FAIL ") and ":" in line:
            name = arguments.prefix + "-" + line[5:].split(":", 1)[0].replace(" ", "-")
            failures[name] = failures.get(name, 0) + 1

    for name, reason in read_list(arguments.list).items():
        if not name.startswith(arguments.prefix + "-"):
            continue
        count = failures.get(name, 0)
        if count:
            print(f"{arguments.label}: KNOWN MISS {name} ({count} failed checks): {reason}")
            failed -= count
        # coverage.sh also runs seeds on which a listed miss need not show
        elif not arguments.lenient:
            print(f"{arguments.label}: {name} is listed as a known miss but passed")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
