#!/usr/bin/env python3
import sys


def read(path):
    entries = {}
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            key, separator, value = line.rpartition(" ")
            if not separator or not key:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            entries[key] = value
    if not entries:
        sys.exit(f"{path}: no results")
    return entries


def main():
    arguments = sys.argv[1:]
    required = []
    while len(arguments) > 2 and arguments[0] == "--require":
        required.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2 or arguments[0].startswith("--"):
        sys.exit("usage: compare_views.py [--require KEY]... RESULTS_A RESULTS_B")
    required = required or ["output_checksum"]
    first, second = (read(path) for path in arguments)
    keys = sorted(set(first) | set(second))
    differences = 0
    for key in keys:
        if key == "view":
            continue
        left = first.get(key, "missing")
        right = second.get(key, "missing")
        if left != right:
            print(f"views differ in {key}: {left} against {right}")
            differences += 1
    for key in required:
        for results in (first, second):
            if key not in results:
                print(f"no {key} in the results")
                differences += 1
    print(f"views compared: {len(keys)} entries, {differences} differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
