#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "SLVT", "RVT")
PHYSICAL_ONLY = ("TAPCELL_*", "FILLER*", "DECAP*")
SRAM_MODELS = ("tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift_sim: {text}", flush=True)


def run(command, log, cwd=None, env=None):
    say("running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else "") + f" (log {log})")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}:\n  " + "\n  ".join(tail))


def write_netlist(database, netlist, work):
    """Write the Verilog netlist of a database, without physical-only cells."""
    script = os.path.join(work, f"write_{os.path.basename(netlist)}.tcl")
    patterns = " ".join(PHYSICAL_ONLY)
    with open(script, "w") as stream:
        stream.write(
            "# Netlist for the scan simulation, written by scripts/scan_shift_sim.py\n"
            f"read_db {{{database}}}\n"
            "set physical {}\n"
            "foreach lib [[ord::get_db] getLibs] {\n"
            "    foreach master [$lib getMasters] {\n"
            f"        foreach pattern {{{patterns}}} {{\n"
            "            if {[string match $pattern [$master getName]]} {\n"
            "                lappend physical [$master getName]\n"
            "            }\n"
            "        }\n"
            "    }\n"
            "}\n"
            f"write_verilog -remove_cells $physical {{{netlist}}}\n"
        )
    run(["openroad", "-no_init", "-threads", "4", "-exit", script], netlist + ".log")
    if not os.path.exists(netlist):
        raise CheckError(f"openroad wrote no {netlist}")


def cell_names(netlists):
    names = set()
    for netlist in netlists:
        with open(netlist) as stream:
            for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", stream.read(), re.M):
                names.add(match.group(1))
    return names


def build_cell_models(netlists, work):
    """Behavioural models of every kit cell that the netlists use."""
    used = cell_names(netlists)
    liberty = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(KIT_LIB, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            found = [name for name in found if "FAKE" not in name]
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} SS Liberty file in {KIT_LIB}, found {len(found)}")
            liberty.append(found[0])
    models = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as stream:
        stream.write("# Cell models for the scan simulation, written by scripts/scan_shift_sim.py\n")
        for name in liberty:
            stream.write(f"read_liberty -ignore_miss_func {name}\n")
        stream.write(f"write_verilog -noattr {models}\n")
    say(f"reading {len(liberty)} Liberty files of the kit for {len(used)} cell types")
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"))

    # Clock gates have a state table that read_liberty skips, so model them here
    with open(models) as stream:
        modelled = set(re.findall(r"^module (\w+)\(", stream.read(), re.M))
    gates = sorted(name for name in used if name.startswith("ICG"))
    gate_models = os.path.join(work, "clock_gates.v")
    with open(gate_models, "w") as stream:
        stream.write("// Clock gate models for the scan simulation, written by scripts/scan_shift_sim.py\n")
        for name in gates:
            stream.write(
                f"\nmodule {name} (output GCLK, input ENA, input SE, input CLK);\n"
                "  reg enable_latch;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK)\n"
                "      enable_latch = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latch;\n"
                "endmodule\n"
            )
    missing = sorted(used - modelled - set(gates))
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:8])}")
    say(f"{len(used) - len(gates)} cell models from Liberty, {len(gates)} clock gate models")
    return [models, gate_models]


def module_ports(netlist, module):
    """Ports of a module as (direction, name, width)."""
    with open(netlist) as stream:
        text = stream.read()
    match = re.search(rf"^module {module} \(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {module} in {netlist}")
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def read_lengths(level, chains, port_chains, count):
    """Chain lengths from the flow's listings."""
    def partition_lengths(path):
        lengths = {}
        with open(path) as stream:
            for line in stream:
                match = re.match(r"chain (\d+) \S+ \S+ (\d+)$", line.strip())
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
        return lengths

    if level == "rrb_port":
        lengths = partition_lengths(chains)
    else:
        inside = partition_lengths(port_chains)
        lengths = {index: 0 for index in range(count)}
        with open(chains) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 2 or not fields[0].isdigit():
                    raise CheckError(f"cannot read '{line.strip()}' in {chains}")
                lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
        for index in range(4):
            if index not in inside:
                raise CheckError(f"{port_chains} lists no chain {index}")
            lengths[index] += 8 * inside[index]
    if sorted(lengths) != list(range(count)):
        raise CheckError(f"the listings give chains {sorted(lengths)}, expected 0 to {count - 1}")
    return lengths


def write_bench(work, module, ports, clocks, cycles):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    names = [name for name, width in inputs] + [name for name, width in outputs]
    for needed in clocks + ["scan_en", "scan_in", "scan_out"]:
        if needed not in names:
            raise CheckError(f"{module} has no port {needed}")
    width = dict(inputs + outputs)["scan_in"]
    bench = os.path.join(work, "scan_bench.sv")
    lines = [
        "// Scan shift bench, written by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "module scan_bench;",
    ]
    for name, size in inputs:
        lines.append(f"  logic [{size - 1}:0] {name} = '0;")
    for name, size in outputs:
        lines.append(f"  wire [{size - 1}:0] {name};")
    lines.append(f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer response;")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {module} u_dut (\n{connections}\n  );")
    lines += [
        "  initial begin",
        f'    $readmemb("{os.path.abspath(os.path.join(work, "pattern.txt"))}", pattern);',
        f'    response = $fopen("{os.path.abspath(os.path.join(work, "response.txt"))}", "w");',
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return bench, width


def simulate(simulator, work, sources, jobs):
    if simulator == "verilator":
        build = os.path.join(work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-UNOPTFLAT",
             "--x-initial", "unique", "--build-jobs", str(jobs), "--Mdir", build, "-o", "scan_bench"] + sources,
            os.path.join(work, "build.log"))
        run([os.path.join(build, "scan_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"],
            os.path.join(work, "run.log"))
    else:
        binary = os.path.join(work, "scan_bench.vvp")
        run(["iverilog", "-g2012", "-s", "scan_bench", "-o", binary] + sources, os.path.join(work, "build.log"))
        run(["vvp", "-n", binary], os.path.join(work, "run.log"))


def judge(work, patterns, lengths, width, cycles, margin):
    with open(os.path.join(work, "response.txt")) as stream:
        rows = [line.strip() for line in stream if line.strip()]
    if len(rows) != cycles:
        raise CheckError(f"the bench wrote {len(rows)} cycles, expected {cycles}")
    failures = 0
    for index in range(width):
        sent = [row[width - 1 - index] for row in patterns]
        seen = [row[width - 1 - index] for row in rows]
        if any(bit not in "01" for bit in seen[lengths[index]:]):
            print(f"FAIL chain {index}: scan_out[{index}] is unknown after {lengths[index]} cycles")
            failures += 1
            continue
        sent = [int(bit) for bit in sent]
        seen = [int(bit) if bit in "01" else -1 for bit in seen]
        length = lengths[index]
        parity = length % 2

        # Find the delay and inversion at which the pattern comes out
        found = None
        for delay in [length] + [d for d in range(1, cycles - margin) if d != length]:
            for invert in (parity, 1 - parity):
                if all(seen[cycle] == sent[cycle - delay] ^ invert for cycle in range(delay, cycles)):
                    found = (delay, invert)
                    break
            if found:
                break
        compared = cycles - length
        if found == (length, parity):
            print(f"PASS chain {index}: {length} flops, {compared} bits out after {length} cycles,"
                  f" {'inverted' if parity else 'true'} as {length} QN stages give")
        elif found:
            print(f"FAIL chain {index}: expected {length} flops, {'inverted' if parity else 'true'};"
                  f" the pattern comes out after {found[0]} cycles, {'inverted' if found[1] else 'true'}")
            failures += 1
        else:
            mismatch = sum(seen[cycle] != sent[cycle - length] ^ parity for cycle in range(length, cycles))
            print(f"FAIL chain {index}: expected {length} flops; the pattern never comes out"
                  f" ({mismatch} of {compared} bits differ at {length} cycles)")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a placed netlist.")
    parser.add_argument("--level", choices=("rrb_port", "etrog_rrb"), required=True)
    parser.add_argument("--db", help="placed, stitched database of the level")
    parser.add_argument("--port-db", default="build/rrb_port/place.odb", help="partition database, for the top")
    parser.add_argument("--chains", help="the flow's chain listing of the level")
    parser.add_argument("--port-chains", default="build/rrb_port/scan_chains.txt", help="the partition's listing")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the databases")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    defaults = {
        "rrb_port": ("build/rrb_port/place.odb", "build/rrb_port/scan_chains.txt"),
        "etrog_rrb": ("build/etrog_rrb/8_detail_place.odb", "build/etrog_rrb/reports/scan_chains.txt"),
    }
    database = args.db or defaults[args.level][0]
    chains = args.chains or defaults[args.level][1]
    work = args.work or f"build/checks/scan_{args.level}"
    os.makedirs(work, exist_ok=True)
    for stale in ("response.txt", "pattern.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    try:
        # Copy the inputs first, since the flow may rewrite them during the run
        inputs = [chains] + ([args.port_chains] if args.level == "etrog_rrb" else [])
        if not args.netlist:
            inputs += [database] + ([args.port_db] if args.level == "etrog_rrb" else [])
        for path in inputs:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
        snapshot = os.path.join(work, "inputs")
        os.makedirs(snapshot, exist_ok=True)
        copies = {}
        for path in inputs:
            copies[path] = os.path.join(snapshot, path.replace("/", "_"))
            shutil.copyfile(path, copies[path])
        chains = copies[chains]
        port_chains = copies.get(args.port_chains, args.port_chains)

        # Gather the netlists
        if args.netlist:
            netlists = [args.netlist]
            say(f"{args.level} from {args.netlist}")
        else:
            netlists = [os.path.join(work, f"{args.level}.v")]
            say(f"writing the {args.level} netlist from {database}")
            write_netlist(copies[database], netlists[0], work)
            if args.level == "etrog_rrb":
                netlists.append(os.path.join(work, "rrb_port.v"))
                say(f"writing the rrb_port netlist from {args.port_db}")
                write_netlist(copies[args.port_db], netlists[1], work)

        # Expected chains
        ports = module_ports(netlists[0], args.level)
        width = dict((name, size) for direction, name, size in ports)["scan_in"] \
            if "scan_in" in [name for direction, name, size in ports] else 0
        if not width:
            raise CheckError(f"{args.level} has no scan_in")
        lengths = read_lengths(args.level, chains, port_chains, width)
        say("chains of " + ", ".join(f"{index}: {lengths[index]}" for index in range(width)) + " flops expected")

        # Random pattern, long enough to pass every bit through the longest chain
        cycles = 2 * max(lengths.values()) + args.margin
        generator = random.Random(args.seed)
        patterns = ["".join(generator.choice("01") for bit in range(width)) for cycle in range(cycles)]
        with open(os.path.join(work, "pattern.txt"), "w") as stream:
            stream.write("\n".join(patterns) + "\n")

        # Models, bench and simulation
        models = build_cell_models(netlists, work)
        for path in SRAM_MODELS:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
        clocks = ["clk", "pclk"] if args.level == "etrog_rrb" else ["clk"]
        bench, width = write_bench(work, args.level, ports, clocks, cycles)
        say(f"shifting {cycles} cycles with scan_en high in {args.simulator}")
        simulate(args.simulator, work, models + list(SRAM_MODELS) + netlists + [bench], args.jobs)
        failures = judge(work, patterns, lengths, width, cycles, args.margin)
    except CheckError as error:
        print(f"FAIL scan shift of {args.level}: {error}")
        return 1

    say(f"{args.level}: {width} chains, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
