#!/usr/bin/env python3
"""Give a Yosys netlist one order for buffers that share their input.

Yosys gives each kept wire and output port that carries the same signal a
buffer of its own, all driven by one net. Which of those buffers drives
which wire differs from run to run (four syntheses of the top gave three
orders for the constant bits of the credit counters, fill_credit* and
scan_out), and the placer then starts from another netlist. The buffers are
equal, so this script hands their outputs out again in one order: within a
group of buffers of one type on one input net, the lowest instance name
drives the lowest output net name. Nothing else in the file changes.

Usage: canonical_netlist.py NETLIST     (rewritten in place)
"""
import re
import sys

BUFFER = re.compile(
    r"^  (?P<cell>BUF\w+) (?P<inst>\S+(?: )?) \(\n"
    r"    \.A\((?P<a>[^\n]*)\),\n"
    r"    \.Y\((?P<y>[^\n]*)\)\n"
    r"  \);\n",
    re.M,
)
BUFFER_START = re.compile(r"^  BUF\w+ \S+ ?\($", re.M)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    matches = list(BUFFER.finditer(text))
    starts = len(BUFFER_START.findall(text))
    if not matches or len(matches) != starts:
        sys.exit(f"canonical_netlist: read {len(matches)} buffers of {starts} in {path}")
    groups = {}
    for m in matches:
        groups.setdefault((m["cell"], m["a"]), []).append(m)
    new_y = {}
    moved = 0
    for members in groups.values():
        if len(members) < 2:
            continue
        insts = sorted(members, key=lambda m: natural(m["inst"]))
        outputs = sorted((m["y"] for m in members), key=natural)
        for m, y in zip(insts, outputs):
            new_y[m.start()] = y
            moved += m["y"] != y
    out = []
    last = 0
    for m in matches:
        out.append(text[last:m.start()])
        y = new_y.get(m.start(), m["y"])
        out.append(f"  {m['cell']} {m['inst']} (\n    .A({m['a']}),\n    .Y({y})\n  );\n")
        last = m.end()
    out.append(text[last:])
    result = "".join(out)
    if len(result.splitlines()) != len(text.splitlines()):
        sys.exit("canonical_netlist: line count changed")
    open(path, "w").write(result)
    shared = sum(len(g) for g in groups.values() if len(g) > 1)
    print(f"canonical_netlist: {len(matches)} buffers, {shared} share an input with another, "
          f"{moved} outputs handed out again in {path}")


if __name__ == "__main__":
    main()
