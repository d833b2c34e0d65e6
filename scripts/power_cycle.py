#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time

import reset_check
from scan_flush import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"POWER CYCLE FAIL: {message}")
    sys.exit(1)


# the helpers taken from the reset check report through this verdict
reset_check.fail = fail


# The top is flattened with the slice kept as a box, so that every top flop is a
# register of one module and the bench can reach it by one name.
def elaborate_top(rtl, out, timeout):
    libs = sorted(glob.glob(os.path.join(out, "*.lib")))
    srams = [os.path.join(reset_check.KIT, "fakeram_256x128.lib"), os.path.join(reset_check.KIT, "fakeram7_128x64.lib")]
    files = sorted(glob.glob(os.path.join(rtl, "common", "*.sv")) + glob.glob(os.path.join(rtl, "top", "*.sv")))
    files += sorted(glob.glob(os.path.join(rtl, "slice", "*.sv")))
    netlist = os.path.join(out, "pucch_top_rtl.v")
    script = os.path.join(out, "pucch_top_rtl.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -lib " + " ".join(libs + srams) + "\n")
        handle.write("read_slang --top pucch_top --blackboxed-module pucch_slice " + " ".join(files) + "\n")
        handle.write("proc\nflatten\nopt_clean\n")
        handle.write("setparam -unset REGEN_LANES t:pucch_slice\n")
        handle.write(f"write_verilog -noattr -selected {netlist}\n")
    result = reset_check.run(["yosys", "-q", "-s", script], os.path.join(out, "pucch_top_rtl.log"), timeout)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-3000:])
        fail("Yosys did not elaborate pucch_top")
    return netlist


def top_module(text):
    found = re.search(r"^module\s+pucch_top\b.*?^endmodule", text, re.M | re.S)
    if not found:
        fail("no module pucch_top")
    return found.group(0)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Registers of the elaborated RTL that an edge-triggered process writes, a memory by
# its words. Yosys writes every module item at an indent of two.
def rtl_flops(path):
    with open(path) as handle:
        body = top_module(handle.read())
    arrays = {}
    for found in re.finditer(r"^\s*reg\s+(?:\[[^\]]+\]\s*)?(\\\S+|\w+)\s*\[(\d+):(\d+)\]\s*;", body, re.M):
        low, high = sorted((int(found.group(2)), int(found.group(3))))
        arrays[found.group(1).lstrip("\\")] = range(low, high + 1)
    names = []
    in_flop = False
    for line in body.splitlines():
        if re.match(r"  \S", line) and not line.startswith("  end"):
            in_flop = line.startswith("  always @(posedge")
        if not in_flop:
            continue
        target = re.match(r"\s*(?:if\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\])*\s*<=", line)
        if target and target.group(1).lstrip("\\") not in names:
            names.append(target.group(1).lstrip("\\"))
    flops = []
    for name in names:
        if name in arrays:
            flops += [f"{escaped(name)}[{word}]" for word in arrays[name]]
        else:
            flops.append(escaped(name))
    return flops


# Flop instances of the top netlist, by cell type, with the output pin of their model
def netlist_flops(path, models):
    with open(models) as handle:
        text = handle.read()
    outputs = {}
    for module in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        if re.match(r"(DFF|SDF)", module.group(1)):
            pins = re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)\s*;", module.group(2), re.M)
            outputs[module.group(1)] = pins
    with open(path) as handle:
        body = top_module(handle.read())
    flops = []
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", body, re.M):
        cell, name = instance.group(1), instance.group(2)
        if cell in outputs:
            for pin in outputs[cell]:
                flops.append(f"{name}.{pin}")
    return flops


def data_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip() and not line.lstrip().startswith("//"))


def write_checker(flops, out):
    path = os.path.join(out, "top_flops.svh")
    with open(path, "w") as handle:
        handle.write(f"localparam int TOP_FLOPS = {len(flops)};\n")
        handle.write(f"wire [{len(flops) - 1}:0] top_flops;\n")
        for index, flop in enumerate(flops):
            handle.write(f"assign top_flops[{index}] = ^dut.{flop};\n")
        handle.write("function automatic string top_flop_name(input int index);\n")
        handle.write("  case (index)\n")
        for index, flop in enumerate(flops):
            label = flop.replace("\\", "").replace('"', "")
            handle.write(f'    {index}: return "{label}";\n')
        handle.write('    default: return "?";\n  endcase\nendfunction\n')
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the top's gate-level netlist, in place of its RTL")
    parser.add_argument("--slice-netlist", help="the slice's gate-level netlist, in place of its RTL")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests/cases/power_cycle"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", choices=["unknown", "random"], default="unknown")
    parser.add_argument("--cycles", type=int, default=50000, help="limit of simulated clk cycles")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds for each tool")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for path in (args.netlist, args.slice_netlist):
        if path and not os.path.exists(path):
            fail(f"no netlist {path}")
    case = os.path.abspath(args.case)
    if not os.path.exists(os.path.join(case, "results.hex")):
        fail(f"no case in {case}")

    models = reset_check.simulation_models(cell_models(out), out, args.timeout)
    top = args.netlist or elaborate_top(args.rtl, out, args.timeout)
    piece = args.slice_netlist or reset_check.elaborate("slice", args.rtl, out, args.timeout)
    flops = netlist_flops(top, models) if args.netlist else rtl_flops(top)
    if not flops:
        fail(f"no flops found in {top}")
    write_checker(flops, out)

    design = [top, piece]
    if args.start == "random":
        models = reset_check.randomize(models, out)
        design = [reset_check.randomize(path, out) if path.startswith(out) else path for path in design]
    bench = os.path.join(ROOT, "tb", "power_cycle_tb.sv")
    srams = sorted(glob.glob(os.path.join(ROOT, "tb/sram/*.sv")))
    print(f"{args.start} start, {len(flops)} top flops: " + ", ".join(os.path.relpath(path, ROOT) for path in design))

    image = os.path.join(out, "power_cycle.vvp")
    started = time.time()
    build = reset_check.run(["iverilog", "-g2012", "-o", image, "-s", "power_cycle_tb", "-I", out,
                             bench, models, *srams, *design], os.path.join(out, "iverilog.log"), args.timeout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        fail("Icarus did not build the bench")
    built = time.time()

    counts = {"writes": "regs.hex", "jobs": "descriptors.hex", "words": "results.hex"}
    counts.update({f"beats{k}": f"re_{k}.hex" for k in range(8)})
    plusargs = [f"+case={case}/", f"+cycles={args.cycles}"]
    plusargs += [f"+{key}={data_lines(os.path.join(case, name))}" for key, name in counts.items()]
    if args.start == "random":
        plusargs.append("+random_start")
    sim = reset_check.run(["vvp", "-n", image, *plusargs], os.path.join(out, "vvp.log"), args.timeout)
    print(sim.stdout.strip()[-6000:])
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    if sim.returncode != 0 or "POWER CYCLE PASS" not in sim.stdout:
        if "POWER CYCLE" not in sim.stdout:
            fail("the bench gave no verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
