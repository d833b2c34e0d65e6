#!/usr/bin/env python3
"""Counts the cells of a flat gate-level netlist by threshold flavour, with flops, buffers and macros apart."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def count(path):
    text = open(path).read()
    if text.count("\nmodule ") > 1:
        sys.exit(f"{path}: more than one module; count a flat netlist")
    cells = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[master] += 1
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_mix.py NETLIST")
    cells = count(sys.argv[1])
    flavours, kinds, macros = collections.Counter(), collections.Counter(), collections.Counter()
    for master, number in cells.items():
        match = FLAVOUR.search(master)
        if not match:
            macros[master] += number
            continue
        flavours[match[1]] += number
        stem = master.split("_")[0]
        if stem.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
            kinds["sequential"] += number
        elif stem.startswith(("BUF", "HB")):
            kinds["buffers"] += number
        elif stem.startswith(("TIE", "TAP", "FILL", "DECAP")):
            kinds["physical"] += number
        else:
            kinds["logic"] += number
    total = sum(flavours.values())
    print(f"cells {total}")
    for name in ("R", "L", "SL", "SRAM"):
        if flavours[name]:
            print(f"cells_{name}VT {flavours[name]} {100.0 * flavours[name] / total:.1f}%")
    for name in ("sequential", "logic", "buffers", "physical"):
        print(f"{name} {kinds[name]}")
    for name, number in sorted(macros.items()):
        print(f"macro {name} {number}")


if __name__ == "__main__":
    main()
