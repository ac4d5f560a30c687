#!/usr/bin/env python3
# =============================================================================
# eco_b_splice.py
# Stepping B DEF from stepping A wiring and routed touched nets
# =============================================================================

import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statements(path):
    """Header, the NETS statements by name, and the trailer of a DEF."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            statements[name] = "\n".join(current)
            order.append(name)
            current = []
    if current:
        sys.exit(f"eco_b_splice: unterminated net statement in {path}")
    return lines[:start + 1], statements, order, lines[end:]


def connections(statement):
    head = statement.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_b_splice.py START.def PATCHED.def ROUTED.def TOUCHED.txt OUT.def")
    _, start, _, _ = net_statements(sys.argv[1])
    header, patched, order, trailer = net_statements(sys.argv[2])
    _, routed, _, _ = net_statements(sys.argv[3])
    touched = set(open(sys.argv[4]).read().split())

    # A net whose connections are those of stepping A keeps its stepping A
    # statement, wires included, unless the ECO routed it again because its
    # wire covered a spare output. Every other net takes the routed
    # statement, whose connections must be the patched ones.
    kept = 0
    new = []
    body = []
    for name in order:
        unchanged = name in start and connections(start[name]) == connections(patched[name])
        if unchanged and name not in touched:
            body.append(start[name])
            kept += 1
            continue
        if name not in routed:
            sys.exit(f"eco_b_splice: changed net {name} is not in {sys.argv[3]}")
        if connections(routed[name]) != connections(patched[name]):
            sys.exit(f"eco_b_splice: the routed net {name} has other connections than the patched one")
        if len(connections(routed[name])) > 1 and "+ ROUTED" not in routed[name]:
            sys.exit(f"eco_b_splice: changed net {name} has no wiring in {sys.argv[3]}")
        body.append(routed[name])
        new.append(name)

    # Every routed net outside the change is one that the scratch session
    # left regular, which only a net without wiring may be
    for name in routed:
        if name not in new and "+ ROUTED" in routed[name]:
            sys.exit(f"eco_b_splice: {sys.argv[3]} routes net {name}, which is not part of the change")

    with open(sys.argv[5], "w") as out:
        out.write("\n".join(header + body + trailer))
    print(f"eco_b_splice: {kept} nets keep their stepping A wiring, {len(new)} are new")
    for name in new:
        print(f"  {name}")


if __name__ == "__main__":
    main()
