#!/usr/bin/env python3
# Scan shift testbench for a level's netlist

import argparse
import re
import sys


def ports_of(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"scan_shift: no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cycles", type=int, default=3200, help="shift cycles, more than twice the longest chain")
    parser.add_argument("--models", nargs="*", default=[], help="files with the cell and macro models")
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.top)
    clocks = [name for _, _, name in ports if name.endswith("_clk")]
    chains = 0
    lines = ["// Scan shift bench, written by checks/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        if name == "scan_out":
            chains = int(re.match(r"\[(\d+):", width)[1]) + 1
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind} {width} {name};".replace("  ", " ").replace(" ", "  ", 1))
    if not chains:
        sys.exit("scan_shift: the level has no scan_out port")
    lines += ["", f"  localparam int CHAINS = {chains};", f"  localparam int CYCLES = {args.cycles};",
              "  bit sent [CHAINS][CYCLES];", "  logic seen [CHAINS][CYCLES];", "  int errors = 0;", ""]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.top} dut (", connections, "  );", ""]

    # Drive every input: clocks together at the shift period, scan on, the rest quiet
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"    {name} = 1'b0;")
        elif name in ("scan_en", "scan_mode") or name.endswith("_rst_n"):
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append("  end")
    lines.append("")
    lines.append("  always begin")
    lines.append("    #5;")
    for name in clocks:
        lines.append(f"    {name} = ~{name};")
    lines.append("  end")
    lines.append("")
    first_clock = clocks[0]
    lines += [
        "  // Shift a pseudo-random sequence into every chain and record what comes out",
        "  initial begin",
        "    int unsigned state;",
        "    state = 32'h1d872b41;",
        f"    $display(\"scan_shift: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {first_clock});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        sent[chain][cycle] = state[7];",
        "        scan_in[chain] = state[7];",
        "        seen[chain][cycle] = scan_out[chain];",
        "      end",
        "    end",
        "",
        "    // Find for each chain the delay and polarity that repeat the input",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int found;",
        "      found = -1;",
        "      for (int delay = 1; delay < CYCLES / 2 && found < 0; delay++) begin",
        "        for (int invert = 0; invert < 2 && found < 0; invert++) begin",
        "          bit same;",
        "          same = 1'b1;",
        "          for (int cycle = delay; cycle < CYCLES && same; cycle++) begin",
        "            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[0]))",
        "              same = 1'b0;",
        "          end",
        "          if (same)",
        "            found = delay;",
        "        end",
        "      end",
        "      if (found < 0) begin",
        "        errors++;",
        "        $error(\"scan_shift: chain %0d does not repeat its input\", chain);",
        "      end else begin",
        "        $display(\"scan_shift: chain %0d shifts through %0d flops\", chain, found);",
        "      end",
        "    end",
        "    if (errors == 0)",
        "      $display(\"scan_shift: PASS\");",
        "    else",
        "      $display(\"scan_shift: FAIL, %0d chains broken\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    # Give cells without a function, such as taps, an empty model
    known = set()
    for path in args.models + [args.netlist]:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", open(args.netlist).read(), re.M))
    for master in sorted(used - known):
        lines += ["", f"module {master};", "endmodule"]
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"scan_shift: wrote {args.output} for {args.top}, {chains} chains")


if __name__ == "__main__":
    main()
