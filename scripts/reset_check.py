#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

from scan_flush import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def fail(message):
    print(f"RESET CHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result


# Icarus cannot read the RTL's multidimensional arrays, so Yosys elaborates it first
# (processes only, no optimization, so unknowns are not resolved away). The SRAMs,
# the kit cells and the slice stay boxes, filled in by their own models.
def elaborate(level, rtl, out, timeout):
    libs = sorted(glob.glob(os.path.join(out, "*.lib")))
    srams = [os.path.join(KIT, "fakeram_256x128.lib"), os.path.join(KIT, "fakeram7_128x64.lib")]
    files = sorted(glob.glob(os.path.join(rtl, "slice", "*.sv")))
    if level == "top":
        files = sorted(glob.glob(os.path.join(rtl, "common", "*.sv")) + glob.glob(os.path.join(rtl, "top", "*.sv"))) \
            + files
    if not files:
        fail(f"no RTL under {rtl}")
    design = f"pucch_{level}"
    netlist = os.path.join(out, f"{design}_rtl.v")
    script = os.path.join(out, f"{design}_rtl.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -lib " + " ".join(libs + srams) + "\n")
        boxed = " --blackboxed-module pucch_slice" if level == "top" else ""
        handle.write(f"read_slang --top {design}{boxed} " + " ".join(files) + "\n")
        handle.write("proc\nopt_clean\n")
        # the slice box keeps its parameter, which the slice's own elaboration has as its default
        if level == "top":
            handle.write("setparam -unset REGEN_LANES t:pucch_slice\n")
        handle.write(f"write_verilog -noattr -selected {netlist}\n")
    result = run(["yosys", "-q", "-s", script], os.path.join(out, f"{design}_rtl.log"), timeout)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-3000:])
        fail(f"Yosys did not elaborate {design}")
    return netlist


# The Liberty models hold a second, unused flop in every flip-flop on the same clock.
# Icarus merges their events in time quadratic in the clock's fanout, which kept the
# top's build busy for over 15 minutes, so Yosys removes the unused flops first. The
# empty physical cells that it drops are put back.
def simulation_models(models, out, timeout):
    cleaned = os.path.join(out, "cells_sim.v")
    script = os.path.join(out, "cells_sim.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {models}\nproc\nopt_clean -purge\nwrite_verilog -noattr {cleaned}\n")
    result = run(["yosys", "-q", "-s", script], os.path.join(out, "cells_sim.log"), timeout)
    if result.returncode != 0 or not os.path.exists(cleaned):
        print(result.stdout[-3000:])
        fail("Yosys did not clean the cell models")
    pattern = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", re.M | re.S)
    with open(cleaned) as handle:
        kept = {found.group(1) for found in pattern.finditer(handle.read())}
    with open(models) as handle:
        dropped = [found.group(0) for found in pattern.finditer(handle.read()) if found.group(1) not in kept]
    with open(cleaned, "a") as handle:
        handle.writelines(dropped)
    return cleaned


# A random start state gives every register a value, where the default leaves it unknown.
# Register arrays take random words as well; the SRAM models keep unknown contents.
def randomize(path, out):
    declaration = re.compile(r"^(\s*)reg\s+(?:\[[^\]]+\]\s+)?(\\\S+ |[A-Za-z_]\w*)\s*;\s*$")
    # not the read-only tables, which synthesis writes with their own initial contents
    array = re.compile(r"^(\s*)reg\s+(?:\[[^\]]+\]\s+)?(\\\S+ |[A-Za-z_]\w*)\s*\[(\d+):(\d+)\]\s*;\s*$")
    target = os.path.join(out, "random_" + os.path.basename(path))
    arrays = 0
    with open(path) as source, open(target, "w") as copy:
        for line in source:
            copy.write(line)
            found = declaration.match(line)
            if found:
                copy.write(f"{found.group(1)}initial {found.group(2)} = {{32{{$random}}}};\n")
                continue
            found = array.match(line)
            if found and "proc_rom" not in found.group(2):
                indent, name = found.group(1), found.group(2)
                first, last = sorted((int(found.group(3)), int(found.group(4))))
                copy.write(f"{indent}initial begin : random_array_{arrays}\n")
                copy.write(f"{indent}  integer index;\n")
                copy.write(f"{indent}  for (index = {first}; index <= {last}; index = index + 1)\n")
                copy.write(f"{indent}    {name}[index] = {{32{{$random}}}};\n")
                copy.write(f"{indent}end\n")
                arrays += 1
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", help="gate-level netlist of the level, in place of its RTL")
    parser.add_argument("--slice-netlist", help="top only: the slice's netlist, in place of its RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", choices=["unknown", "random"], default="unknown")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for path in (args.netlist, args.slice_netlist):
        if path and not os.path.exists(path):
            fail(f"no netlist {path}")
    if args.slice_netlist and args.level != "top":
        fail("--slice-netlist is for the top")

    models = simulation_models(cell_models(out), out, args.timeout)
    design = []
    if args.level == "top":
        design.append(args.netlist or elaborate("top", args.rtl, out, args.timeout))
        design.append(args.slice_netlist or elaborate("slice", args.rtl, out, args.timeout))
    else:
        design.append(args.netlist or elaborate("slice", args.rtl, out, args.timeout))
    if args.start == "random":
        models = randomize(models, out)
        design = [randomize(path, out) if path.startswith(out) else path for path in design]
    bench = os.path.join(ROOT, "tb", f"{args.level}_reset_tb.sv")
    srams = sorted(glob.glob(os.path.join(ROOT, "tb/sram/*.sv")))
    print(f"{args.level}, {args.start} start: " + ", ".join(os.path.relpath(path, ROOT) for path in design))

    image = os.path.join(out, "reset.vvp")
    build = run(["iverilog", "-g2012", "-o", image, "-s", f"{args.level}_reset_tb", bench, models, *srams, *design],
                os.path.join(out, "iverilog.log"), args.timeout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        fail("Icarus did not build the bench")
    plusargs = ["+random_start"] if args.start == "random" else []
    sim = run(["vvp", "-n", image, *plusargs], os.path.join(out, "vvp.log"), args.timeout)
    print(sim.stdout.strip())
    if sim.returncode != 0 or "RESET CHECK PASS" not in sim.stdout:
        if "RESET CHECK" not in sim.stdout:
            fail("the bench gave no verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
