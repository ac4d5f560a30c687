#!/usr/bin/env python3
# =============================================================================
# eco_b_splice.py
# Stepping A wiring for every net the change left alone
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
    if len(sys.argv) != 4:
        sys.exit("usage: eco_b_splice.py START.def CHANGED.def OUT.def")
    _, start, _, _ = net_statements(sys.argv[1])
    header, changed, order, trailer = net_statements(sys.argv[2])

    # A net keeps its stepping A statement, wires included, when its name
    # and its connections are those of stepping A
    kept = 0
    rerouted = []
    body = []
    for name in order:
        if name in start and connections(start[name]) == connections(changed[name]):
            body.append(start[name])
            kept += 1
        else:
            body.append(changed[name])
            rerouted.append(name)

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(header + body + trailer))
    print(f"eco_b_splice: {kept} nets keep their stepping A wiring, {len(rerouted)} are new")
    for name in rerouted:
        print(f"  {name}")


if __name__ == "__main__":
    main()
