#!/usr/bin/env python3
"""Scan flush at 100 MHz through every chain of a netlist.

A chain of n scan flops returns its input n cycles later, inverted for odd n, since the
kit's scan flop has only QN. The clock gates get a model here because their Liberty has
only a state table.

With --unstitched, the top's netlist is the synthesized one, before the flow stitches the
top's own chains: the slices' chains, stood in by their models, are flushed through the
top's scan_in and scan_out ports, and the top's own scan_out ports must stay low, as the
RTL ties them.
"""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

SLICES = 8


def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                lengths[int(fields[0])] = len(fields) - 1
    if not lengths:
        sys.exit(f"FAIL: no chains in {path}")
    return lengths


def cell_models(out):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = []
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        if "SRAM" in path:
            continue
        target = os.path.join(out, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        else:
            shutil.copyfile(path, target)
        libs.append(target)
    if not libs:
        sys.exit(f"FAIL: no Liberty files in {kit}")
    models = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -ignore_miss_func " + " ".join(libs) + "\n")
        handle.write(f"write_verilog -noattr {models}\n")
    subprocess.run(["yosys", "-q", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(models, "a") as handle:
        for flavour in ("R", "L", "SL"):
            for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                handle.write(f"module {cell}_ASAP7_75t_{flavour}();\nendmodule\n")
            for drive in ("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC"):
                handle.write(
                    f"module ICGx{drive}_ASAP7_75t_{flavour}(output GCLK, input ENA, input SE, input CLK);\n"
                    "  reg enable_latched;\n"
                    "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;\n"
                    "  assign GCLK = CLK & enable_latched;\n"
                    "endmodule\n")
    return models


def scan_width(netlists):
    """Width of the scan_out port, from the netlist's declaration."""
    for netlist in netlists:
        with open(netlist) as handle:
            found = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", handle.read())
        if found:
            return int(found.group(1)) + 1
    sys.exit("FAIL: no scan_out port declared in " + " ".join(netlists))


def bench(level, lengths, path):
    width = max(lengths) + 1
    missing = [k for k in range(width) if k not in lengths]
    if missing:
        sys.exit(f"FAIL: no chain on scan ports {missing[:8]}")
    longest = max(lengths.values())
    unstitched = sum(1 for length in lengths.values() if length == 0)
    cycles = longest + 256
    seed = 1
    rng = random.Random(seed)
    pattern = [rng.getrandbits(width) for _ in range(cycles)]
    table = ",\n    ".join(f"{width}'h{word:x}" for word in pattern)
    length_list = ", ".join(str(lengths[k]) for k in range(width))
    if level == "top":
        ports = f"""
    .clk(clk), .axi_aclk(clk), .rst_n(1'b1), .axi_aresetn(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pwr_ag_req(pwr_ag_req), .pwr_ag_good(1'b1)"""
        power = """
      if (pwr_ag_req !== 1'b1) begin
        $display("FAIL: pwr_ag_req is %b in test_mode at cycle %0d", pwr_ag_req, cycle);
        errors++;
      end"""
        top = "pucch_top"
    else:
        ports = """
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)"""
        power = ""
        top = "pucch_slice"
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [WIDTH] = '{{{length_list}}};
  localparam logic [WIDTH-1:0] PATTERN [CYCLES] = '{{
    {table}}};

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  wire pwr_ag_req;
  int cycle = 0;
  int errors = 0;

  {top} dut ({ports});

  always #5 clk = ~clk;

  always @(negedge clk) begin
    for (int k = 0; k < WIDTH; k++) begin
      if (LENGTH[k] == 0) begin
        if (scan_out[k] !== 1'b0) begin
          if (errors < 20) $display("FAIL: scan_out[%0d] is %b, expected the unstitched port low at cycle %0d", k, scan_out[k], cycle);
          errors++;
        end
      end else if (cycle >= LENGTH[k]) begin
        logic expected;
        expected = PATTERN[cycle - LENGTH[k]][k] ^ LENGTH[k][0];
        if (scan_out[k] !== expected) begin
          if (errors < 20) $display("FAIL: scan_out[%0d] is %b, expected %b at cycle %0d", k, scan_out[k], expected, cycle);
          errors++;
        end
      end
    end{power}
    if (cycle == CYCLES) begin
      if (errors == 0) $display("SCAN FLUSH PASS: %0d chains, %0d unstitched ports held low, longest %0d flops, %0d cycles",
                                WIDTH - {unstitched}, {unstitched}, {longest}, CYCLES);
      else $display("SCAN FLUSH FAIL: %0d mismatches", errors);
      $finish;
    end
    scan_in <= PATTERN[cycle];
    cycle <= cycle + 1;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def slice_model(path, inner):
    """The slice as its chains alone, for a flush of the top's own chains and wiring.

    Each chain is a shift register of the slice's own length that inverts when the
    length is odd, as the slice's flush shows of its netlist. Every other output is low.
    """
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl/slice/pucch_slice.sv")) as handle:
        text = handle.read()
    header = text[text.index(") (") + 3:text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
    if not ports or "scan_out" not in [name for _, _, name in ports]:
        sys.exit("FAIL: no port list in rtl/slice/pucch_slice.sv")
    lines = ["module pucch_slice ("]
    lines.append(",\n".join(f"  {direction} logic {width} {name}" for direction, width, name in ports))
    lines.append(");")
    for chain in sorted(inner):
        length = inner[chain]
        lines.append(f"  logic [{length - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{chain} <= {{chain_{chain}[{max(length - 2, 0)}:0], scan_in[{chain}]}};"
                     if length > 1 else f"  always @(posedge clk) if (scan_en) chain_{chain} <= scan_in[{chain}];")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{length % 2};")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", help="the netlist's own chains; not with --unstitched")
    parser.add_argument("--unstitched", action="store_true",
                        help="the synthesized top, whose own scan_out ports must stay low")
    parser.add_argument("--slice-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--slice-model", action="store_true",
                        help="stand the slices in by their chains, whose own flush is the slice's run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.unstitched == bool(args.chains):
        sys.exit("FAIL: give either --chains or --unstitched")
    if args.unstitched and not (args.level == "top" and args.slice_model):
        sys.exit("FAIL: --unstitched is for the top with --slice-model")
    lengths = {} if args.unstitched else read_chains(args.chains)
    if args.level == "top":
        if not args.slice_chains:
            sys.exit("FAIL: the top needs --slice-chains")
        inner = read_chains(args.slice_chains)
        per_slice = len(inner)
        if sorted(inner) != list(range(per_slice)):
            sys.exit(f"FAIL: the slice has chains {sorted(inner)}")
        for slice_index in range(SLICES):
            for chain, length in inner.items():
                lengths[per_slice * slice_index + chain] = length
    for netlist in args.netlist:
        if not os.path.exists(netlist):
            sys.exit(f"FAIL: no netlist {netlist}")
    if args.unstitched:
        width = scan_width(args.netlist)
        if width <= SLICES * per_slice:
            sys.exit(f"FAIL: scan_out has {width} bits, the slices' chains {SLICES * per_slice}")
        for port in range(SLICES * per_slice, width):
            lengths[port] = 0

    models = cell_models(args.out)
    netlists = list(args.netlist)
    if args.level == "top" and args.slice_model:
        model = os.path.join(args.out, "slice_chains.sv")
        slice_model(model, inner)
        netlists.append(model)
    tb = os.path.join(args.out, "scan_flush_tb.sv")
    bench(args.level, lengths, tb)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    srams = sorted(glob.glob(os.path.join(root, "tb/sram/*.sv")))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_flush_tb", "-j", args.threads, "-o", "flush", "--Mdir", os.path.join(args.out, "obj"),
         tb, models, *srams, *netlists],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as handle:
        handle.write(build.stdout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        sys.exit("SCAN FLUSH FAIL: the bench did not build")
    run = subprocess.run([os.path.join(args.out, "obj", "flush")], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    print(run.stdout.strip())
    if run.returncode != 0 or "SCAN FLUSH PASS" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
