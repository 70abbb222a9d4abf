#!/usr/bin/env python3
"""Prints the [frozen] except list of an ECO from its patch: every removed cell and every added register."""

import sys

removed = []
added = []
for line in open(sys.argv[1]):
    words = line.split()
    if words and words[0] == "remove":
        removed.append(words[1].strip("{}"))
    elif words and words[0] == "register":
        added.append(words[1])
print("except = [")
print("    # cells of the replaced cones that only those cones used")
for name in removed:
    print(f'    "{name}",')
print("    # new registers, added sinks of existing clock branches")
for name in added:
    print(f'    "{name}",')
print("]")
