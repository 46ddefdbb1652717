#!/usr/bin/env python3
"""Writes a DEF with the places of two pins exchanged, a faulty input for the pin checks."""

import re
import sys


def main():
    path, first, second = sys.argv[1:4]
    with open(path) as handle:
        text = handle.read()
    places = {}
    for name in (first, second):
        found = re.search(r"^(\s*- %s \+ NET .*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \w+)" % re.escape(name),
                          text, re.M | re.S)
        if not found:
            print("swap_pins: pin %s not found in %s" % (name, path), file=sys.stderr)
            return 1
        places[name] = found
    swapped = text
    for name, other in ((first, second), (second, first)):
        found = places[name]
        swapped = swapped.replace(found.group(0), found.group(1) + "PLACE_OF_" + other, 1)
    for name in (first, second):
        swapped = swapped.replace("PLACE_OF_" + name, places[name].group(2), 1)
    sys.stdout.write(swapped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
