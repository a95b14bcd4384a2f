#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            for match in MODULE.finditer(netlist.read()):
                modules[match.group(1)] = match.group(2)
    return modules


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def count_flops(modules, name, counts):
    if name not in counts:
        counts[name] = 0
        for cell, _, _ in INSTANCE.findall(modules[name]):
            if cell.startswith("SDFH"):
                counts[name] += 1
            elif cell in modules:
                counts[name] += count_flops(modules, cell, counts)
    return counts[name]


def parse_bit(text):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", text)
    if not match:
        sys.exit(f"SCANSHIFT FAIL: cannot read port bit {text}")
    return match.group(1), int(match.group(2) or 0)


# BENCH
def write_bench(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"SCANSHIFT FAIL: no module {args.top} in the netlist")
    ports = {name: (direction, int(msb or 0), int(lsb or 0))
             for direction, msb, lsb, name in PORT.findall(modules[args.top])}

    # One chain for each bit of scan_in unless they are listed
    if not args.chains:
        _, msb, lsb = ports.get("scan_in", ("input", 0, 0))
        args.chains = [f"scan_in[{bit}]:scan_out[{bit}]" if msb != lsb else "scan_in:scan_out"
                       for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    if args.high is None:
        args.high = [port for port in ("scan_en", "scan_mode") if port in ports]

    chains = [tuple(parse_bit(end) for end in chain.split(":")) for chain in args.chains]
    sources = {parse_bit(args.clock): "clk"}
    sources.update({parse_bit(port): "1'b1" for port in args.high})
    sinks = {}
    for index, (chain_in, chain_out) in enumerate(chains):
        sources[chain_in] = f"chain_in[{index}]"
        sinks[chain_out] = index
    for name, bit in list(sources) + list(sinks):
        if name not in ports or not min(ports[name][1:]) <= bit <= max(ports[name][1:]):
            sys.exit(f"SCANSHIFT FAIL: {args.top} has no port {name}[{bit}]")

    flops = count_flops(modules, args.top, {})
    cycles = 2 * (max(args.lengths) if args.lengths else flops) + args.margin

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b1;",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  wire [CHAINS-1:0] chain_out;",
        "  logic [31:0] lfsr [CHAINS];",
        "  integer record;",
        "",
    ]

    # Inputs that take no part in shift are unknown, so that a chain which
    # depends on them shows it.
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        width = abs(msb - lsb) + 1
        lines.append(f"  wire [{width - 1}:0] port_{name};")
        connections.append(f"    .{name}(port_{name})")
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            index = bit - min(msb, lsb)
            if direction == "input":
                source = sources.get((name, bit), "1'bx")
                lines.append(f"  assign port_{name}[{index}] = {source};")
            elif (name, bit) in sinks:
                lines.append(f"  assign chain_out[{sinks[(name, bit)]}] = port_{name}[{index}];")
    lines += ["", f"  {args.top} dut (", ",\n".join(connections), "  );", ""]

    lines += [
        "  // SHIFT CLOCK",
        "  always #5 clk = ~clk;",
        "",
        "  // PATTERN AND RECORD",
        "  // Each line holds the bits driven for the next rising edge and the",
        "  // outputs before it, so an output trails its input by the chain length.",
        "  initial begin",
        f"    record = $fopen(\"{args.record}\", \"w\");",
        "    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
        "        chain_in[chain] = lfsr[chain][0];",
        "      end",
        "      $fwrite(record, \"%b %b\\n\", chain_in, chain_out);",
        "    end",
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(args.output, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print(flops)


# CHECK
def check(args):
    with open(args.record) as record:
        rows = [line.split() for line in record if line.strip()]
    chains = len(rows[0][0])
    lengths = [int(length) for length in args.lengths] if args.lengths else []
    if lengths and len(lengths) != chains:
        sys.exit(f"SCANSHIFT FAIL: {len(lengths)} lengths given for {chains} chains")
    bound = max(lengths) if lengths else args.flops
    if len(rows) < 2 * bound + args.margin:
        sys.exit(f"SCANSHIFT FAIL: {len(rows)} cycles recorded, {2 * bound + args.margin} needed")

    failures = []
    measured = []
    for chain in range(chains):
        position = chains - 1 - chain
        driven = [row[0][position] for row in rows]
        seen = [row[1][position] for row in rows]
        found = None
        for length in range(1, bound + args.margin + 1):
            first = seen[length]
            if first not in "01":
                continue
            parity = int(first != driven[0])
            if all(seen[cycle] == str(int(driven[cycle - length]) ^ parity) for cycle in range(length, len(rows))):
                found = (length, parity)
                break
        expected = lengths[chain] if lengths else (args.flops if chains == 1 else None)
        if found is None:
            target = expected or bound
            unknown = sum(value not in "01" for value in seen[target:])
            flip = target % 2 if args.inverting else 0
            wrong = next((cycle for cycle in range(target, len(rows))
                          if seen[cycle] in "01" and int(seen[cycle]) != int(driven[cycle - target]) ^ flip), None)
            detail = f"{unknown} unknown bits from cycle {target}"
            if wrong is not None:
                detail += f", first wrong bit at cycle {wrong}"
            failures.append(f"chain {chain} returns no delayed copy of its pattern ({detail})")
            continue
        length, parity = found
        measured.append(length)
        if expected is not None and length != expected:
            failures.append(f"chain {chain} is {length} flops long, {expected} expected")
        if parity != (length % 2 if args.inverting else 0):
            failures.append(f"chain {chain} has inversion parity {parity} at length {length}")

    if not lengths and chains > 1 and len(measured) == chains and sum(measured) != args.flops:
        failures.append(f"chains hold {sum(measured)} flops, the design {args.flops}")
    if lengths and sum(lengths) != args.flops:
        failures.append(f"the expected lengths add up to {sum(lengths)} flops, the design has {args.flops}")
    for failure in failures:
        print(f"SCANSHIFT FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"SCANSHIFT PASS: {chains} chain(s) of {' '.join(map(str, measured))} flops, "
          f"{len(rows)} shift cycles")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
bench = commands.add_parser("bench")
bench.add_argument("--netlist", nargs="+", required=True)
bench.add_argument("--top", required=True)
bench.add_argument("--chains", nargs="*")
bench.add_argument("--clock", default="clk")
bench.add_argument("--high", nargs="*")
bench.add_argument("--lengths", type=int, nargs="*")
bench.add_argument("--margin", type=int, default=64)
bench.add_argument("--record", required=True)
bench.add_argument("--output", required=True)
verdict = commands.add_parser("check")
verdict.add_argument("--record", required=True)
verdict.add_argument("--flops", type=int, required=True)
verdict.add_argument("--lengths", nargs="*")
verdict.add_argument("--margin", type=int, default=64)
verdict.add_argument("--inverting", type=int, default=1)
arguments = parser.parse_args()
write_bench(arguments) if arguments.command == "bench" else check(arguments)
