#!/usr/bin/env python3
"""Extracted nets whose resistor network leaves a pin apart from the rest"""
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if words[0] == "*D_NET":
                net = words[1]
                pins = []
                parent = {}
                section = None
                continue
            if net is None:
                if section == "names" and words[0].startswith("*") and len(words) == 2:
                    names[words[0]] = words[1]
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                nets += 1
                roots = set()
                for pin in pins:
                    node = pin
                    while parent.get(node, node) != node:
                        node = parent[node]
                    roots.add(node)
                if len(roots) > 1:
                    opens.append(names.get(net, net))
                net = None
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                first, second = words[1], words[2]
                for node in (first, second):
                    parent.setdefault(node, node)
                while parent[first] != first:
                    first = parent[first]
                while parent[second] != second:
                    second = parent[second]
                parent[first] = second
    if not nets:
        sys.exit(f"spef_opens: no net found in {sys.argv[1]}")
    for name in opens:
        print(name)
    print(f"spef_opens: {nets} nets read, {len(opens)} with a pin apart from the rest", file=sys.stderr)


if __name__ == "__main__":
    main()
