#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 40
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def copy_sram_model(path, folder):
    # Icarus cannot elaborate the model's read messages, which index the
    # memory by a register, so the copy drops them. Test mode holds the
    # macros deselected anyway.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\$display\([^;]*mem\[[^;]*\);", ";", text)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+)", line)
            if match:
                chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        sys.exit(f"scan_shift: no chains in {path}")
    return chains


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module {top}\b", text, re.M)
    if not start:
        sys.exit(f"scan_shift: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, width, names in re.findall(
        r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start.end():end], re.M
    ):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def write_bench(path, top, ports, chains, seed):
    rng = random.Random(seed)
    longest = max(chains.values())
    cycles = 2 * longest + 8
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    # PATTERNS
    for chain in sorted(chains):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits[::-1]};")
    lines.append("  integer edge_count, errors;")
    lines.append("")

    # CLOCKS AND HELD INPUTS
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in ("clk", "ring_clk", "scan_in"):
            continue
        lines.append(f"    {name} = {held.get(name, 0)};")
    lines.append("    clk = 0; ring_clk = 0; scan_in = 0; edge_count = 0; errors = 0;")
    lines.append("  end")
    lines.append(f"  always #{PERIOD_NS // 2} begin clk = ~clk; ring_clk = ~ring_clk; end")
    lines.append("")

    # SHIFT AND COMPARE
    # Inputs change on the falling edge after rising edge e - 1, so bit e - 1
    # enters at edge e, and after edge e the chain's output holds bit e - length.
    lines.append("  always @(negedge clk) begin")
    for chain in sorted(chains):
        lines.append(f"    scan_in[{chain}] = pattern_{chain}[edge_count];")
    lines.append("  end")
    lines.append("  always @(posedge clk) begin")
    lines.append("    edge_count = edge_count + 1;")
    lines.append(f"    #{PERIOD_NS - 2};")
    for chain, length in sorted(chains.items()):
        lines.append(f"    if (edge_count > {length} && edge_count < {cycles}) begin")
        lines.append(f"      if (scan_out[{chain}] !== pattern_{chain}[edge_count - {length}]) begin")
        lines.append("        errors = errors + 1;")
        lines.append(
            f'        if (errors <= 20) $display("chain {chain} edge %0d: scan_out %b, expected %b",'
            f" edge_count, scan_out[{chain}], pattern_{chain}[edge_count - {length}]);"
        )
        lines.append("      end")
        lines.append("    end")
    lines.append(f"    if (edge_count == {cycles}) begin")
    lines.append('      if (errors == 0) $display("SCAN SHIFT PASSED");')
    lines.append('      else $display("SCAN SHIFT FAILED: %0d mismatches", errors);')
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stage")
    parser.add_argument("--work", required=True, help="folder for the bench and the simulator")
    parser.add_argument("--top", default="dfb")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
    cells = f"{pdk}/sky130_fd_sc_hd/verilog"
    srams = f"{pdk}/sky130_sram_macros/verilog"
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, args.top, ports, chains, args.seed)
    print(f"scan_shift: {len(chains)} chains, lengths {min(chains.values())} to {max(chains.values())}")

    # Sequential cells carry one unit of delay and gates none, so clocks are
    # ideal behind the tree's buffers. With no delay at all, flops behind
    # deeper buffers take the new value of their neighbour.
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary, "-s", "scan_shift_tb",
        bench, args.netlist, f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v",
    ]
    for name in SRAMS:
        compile_command.append(copy_sram_model(f"{srams}/{name}.v", args.work))
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("scan_shift: compile failed")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(output)
    print("\n".join(line for line in output.splitlines() if "SCAN" in line or "chain" in line))
    if "SCAN SHIFT PASSED" not in output:
        sys.exit("scan_shift: FAILED")


if __name__ == "__main__":
    main()
