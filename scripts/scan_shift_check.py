#!/usr/bin/env python3

import argparse
import math
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FINAL_NETLIST = ROOT / "build/tile_compositor/results/asap7/tile_compositor/base/6_final.v"
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACROS = [ROOT / "rtl/macros/fakeregfile_128x64.sv", ROOT / "rtl/macros/fakeregfile_32x46.sv"]

CHAINS = 12
CORE_CHAINS = range(5, 12)
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 64

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def chain_clock(chain):
    if chain < 4:
        return f"rx_clk{chain}"
    if chain == 4:
        return "cfg_clk"
    return "core_clk"


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path, top):
    words = tokens(path.read_text())
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == top)
    except StopIteration:
        raise CheckError(f"{path} has no module {top}")
    end = words.index("endmodule", start)
    body = words[start:end]
    position = body.index(";") + 1

    ports = {}
    instances = {}
    assigns = []
    while position < len(body):
        statement = []
        depth = 0
        while body[position] != ";" or depth:
            if body[position] in "({":
                depth += 1
            elif body[position] in ")}":
                depth -= 1
            statement.append(body[position])
            position += 1
        position += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (keyword, width)
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            equal = statement.index("=")
            assigns.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
        else:
            instances[net_name(statement[1:2])] = (keyword, pin_list(statement[2:]))
    return ports, instances, assigns


def net_name(words):
    if not words:
        return None
    if words[0].startswith("\\"):
        return words[0][1:]
    return "".join(words)


def pin_list(words):
    pins = {}
    if words[0] != "(" or words[-1] != ")":
        raise CheckError(f"cannot read the connections {' '.join(words[:8])}")
    position = 1
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise CheckError(f"ordered connections are not read: {' '.join(words[:8])}")
        pin = words[position + 1]
        depth = 0
        position += 2
        inner = []
        while True:
            word = words[position]
            if word == "(":
                depth += 1
                if depth == 1:
                    position += 1
                    continue
            elif word == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            inner.append(word)
            position += 1
        if inner and inner[0] == "{":
            nets = []
            part = []
            for word in inner[1:-1]:
                if word == ",":
                    nets.append(net_name(part))
                    part = []
                else:
                    part.append(word)
            nets.append(net_name(part))
            pins[pin] = nets
        else:
            pins[pin] = net_name(inner)
    return pins


def master(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def kind(cell):
    name = master(cell)
    if re.match(r"SDF[HL]x", name):
        return "scan"
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    if re.match(r"AND2x", name):
        return "and"
    if re.match(r"ICGx", name):
        return "gate"
    return "other"


class Design:
    def __init__(self, path):
        self.ports, self.instances, assigns = read_netlist(path, "tile_compositor")
        self.drivers = {}
        self.shorted = set()
        for name, (direction, width) in self.ports.items():
            if direction == "input":
                if width == 1:
                    self.drivers[name] = ("port", name)
                for bit in range(width):
                    self.drivers[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
        for target, source in assigns:
            self.drivers[target] = ("assign", source)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets if isinstance(nets, list) else [nets]:
                    if net in self.drivers:
                        self.shorted.add(net)
                    if net:
                        self.drivers[net] = (name, pin)
        self.clocks = {}

    # Walks back from a net through buffers and inverters to the first other driver.
    def source(self, net):
        inversions = 0
        seen = set()
        while True:
            if net is None or net in seen:
                raise CheckError(f"net {net} has no driver or sits on a loop")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net} has no driver")
            if net in self.shorted:
                raise CheckError(f"net {net} has several drivers")
            name, pin = driver
            if name == "port":
                return ("port", pin, inversions)
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if kind(cell) == "buffer":
                net = pins["A"]
            elif kind(cell) == "inverter":
                net = pins["A"]
                inversions += 1
            else:
                return (name, pin, inversions)

    # The clock port and the capturing edge of a flop, through buffers, inverters and clock gates.
    def clock_of(self, instance):
        net = self.instances[instance][1]["CLK"]
        inversions = 0
        while True:
            name, pin, more = self.source(net)
            inversions += more
            if name == "port":
                break
            cell = self.instances[name][0]
            if kind(cell) != "gate":
                raise CheckError(f"the clock of {instance} passes through {name} ({cell})")
            net = self.instances[name][1]["CLK"]
        falling = master(self.instances[instance][0]).startswith("SDFL")
        return pin, "fall" if falling != (inversions % 2 == 1) else "rise"


# CHAINS
# Each chain is traced back from its scan_out port: through the buffer and the AND with
# scan_mode, then from QN to SI through every flop, to its scan_in port.
def trace_chain(design, chain):
    name, pin, inversions = design.source(f"scan_out[{chain}]")
    if name == "port":
        raise CheckError(f"scan_out[{chain}] is driven by port {pin}")
    cell, pins = design.instances[name]
    if kind(cell) != "and":
        raise CheckError(f"scan_out[{chain}] is not gated by scan_mode ({name} is {cell})")
    mode_pins = [p for p in ("A", "B") if design.source(pins[p])[:2] == ("port", "scan_mode")]
    if len(mode_pins) != 1:
        raise CheckError(f"{name} on scan_out[{chain}] does not take scan_mode on exactly one input")
    net = pins["B" if mode_pins == ["A"] else "A"]

    flops = []
    visited = set()
    downstream = []
    while True:
        name, pin, more = design.source(net)
        inversions += more
        if name == "port":
            if pin != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {pin}")
            break
        cell, pins = design.instances[name]
        if kind(cell) != "scan" or pin != "QN":
            raise CheckError(f"chain {chain} passes through {name} ({cell}) pin {pin}")
        if name in visited:
            raise CheckError(f"chain {chain} loops at {name}")
        visited.add(name)
        flops.append(name)
        downstream.append(inversions)
        inversions += 1
        net = pins["SI"]

    # Inversions from scan_in to each QN, head first
    flops.reverse()
    polarity = [(inversions - after) % 2 for after in reversed(downstream)]
    return flops, polarity, inversions % 2


# The shift protocol is that of the shift mode constraints: all six clocks in phase at 100 MHz,
# scan_in applied just after the rising edge and scan_out strobed just before the next one.
# Times are in half periods: rising-edge flops capture at even times, falling-edge ones at odd
# times, and each flop captures at its first edge after its source changed. The falling-edge
# flops at the head of a lane chain take their bit in the cycle it is applied and hand it to
# the rising-edge flops half a cycle later, so a lane chain of n flops holds n different bits
# but shows its input after n - 1 cycles. Inverted lane clocks would leave the last
# falling-edge flop and the first rising-edge one holding the same bit.
def capture_times(edges):
    times = []
    time = 0
    for edge in edges:
        parity = 0 if edge == "rise" else 1
        time += 1
        if time % 2 != parity:
            time += 1
        times.append(time)
    return times


def check_chains(design):
    problems = []
    chains = []
    for chain in range(CHAINS):
        try:
            flops, polarity, inverted = trace_chain(design, chain)
        except CheckError as error:
            problems.append(f"chain {chain}: {error}")
            chains.append(None)
            continue
        clocks = [design.clock_of(flop) for flop in flops]
        wanted = chain_clock(chain)
        foreign = [flop for flop, (port, edge) in zip(flops, clocks) if port != wanted]
        if foreign:
            problems.append(f"chain {chain}: {len(foreign)} flops not on {wanted}, first {foreign[0]}")
        edges = [edge for port, edge in clocks]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            problems.append(f"chain {chain}: a falling-edge flop follows a rising-edge flop")
        times = capture_times(edges)
        chains.append({"flops": flops, "polarity": polarity, "inverted": inverted, "edges": edges,
                       "times": times, "latency": times[-1] // 2 if times else 0})

    # Every scan flop on exactly one chain, and every domain on its own chains
    scan_flops = {name for name, (cell, pins) in design.instances.items() if kind(cell) == "scan"}
    placed = {}
    for chain, traced in enumerate(chains):
        for flop in traced["flops"] if traced else []:
            placed.setdefault(flop, []).append(chain)
    unchained = sorted(scan_flops - placed.keys())
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    shared = sorted(flop for flop, found in placed.items() if len(found) > 1)
    if shared:
        problems.append(f"{len(shared)} scan flops on several chains, first {shared[0]}")

    core_flops = sum(1 for flop in scan_flops if design.clock_of(flop)[0] == "core_clk")
    # The core chains are balanced when they are stitched. An ECO adds its registers to the
    # nearest chain, so a chain may hold up to 1% more than an even share.
    longest = math.ceil(1.01 * core_flops / len(CORE_CHAINS))
    for chain in CORE_CHAINS:
        if chains[chain] and not 0 < len(chains[chain]["flops"]) <= longest:
            problems.append(f"chain {chain}: {len(chains[chain]['flops'])} flops, expected 1 to {longest}")
    for chain, traced in enumerate(chains):
        if traced and not traced["flops"]:
            problems.append(f"chain {chain}: no flop")
    return chains, problems


# SIMULATION
def cell_models(netlist_text, folder):
    folder.mkdir(parents=True)
    flavors = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    files = []
    for flavor in flavors:
        for name in KIT_FILES:
            text = (CELL_MODELS / name).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            # Flop outputs get 10 ps so that no flop behind a zero-delay clock gate or
            # clock buffer sees its data change in the same time step as its clock.
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
            copy = folder / name.replace("_RVT_", f"_{flavor}VT_")
            copy.write_text(text)
            files.append(copy)
        physical = folder / f"physical_{flavor}.v"
        physical.write_text("".join(
            f"module {cell}_ASAP7_75t_{flavor}; endmodule\n"
            for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")))
        files.append(physical)
    return files


def bench(design, chains, cycles):
    connections = []
    for name, (direction, width) in sorted(design.ports.items()):
        if name == "scan_out":
            signal = "scan_out"
        elif direction != "input":
            signal = ""
        elif re.fullmatch(r"core_clk|cfg_clk|rx_clk\d", name):
            signal = "clock"
        elif name in ("scan_en", "scan_mode"):
            signal = "1'b1"
        elif name == "scan_in":
            signal = "scan_in"
        elif "rst_n" in name:
            signal = f"{width}'b1"
        else:
            signal = f"{width}'d0"
        connections.append(f"    .{name}({signal})")
    joined = ",\n".join(connections)
    dumps = []
    for traced in chains:
        pins = ",\n      ".join(f"dut.\\{flop} .QN" for flop in traced["flops"])
        dumps.append(f'    $fdisplay(log, "%b", {{\n      {pins}}});')
    dumped = "\n".join(dumps)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic clock = 0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer log;

  tile_compositor dut (
{joined}
  );

  // Shift protocol: all six clocks in phase at {SHIFT_PERIOD_NS} ns, rising at the start of a cycle
  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      clock = 1;
      #1 scan_in = pattern[cycle];
      #{SHIFT_PERIOD_NS // 2 - 1} clock = 0;
      #{SHIFT_PERIOD_NS // 2 - 2} $fdisplay(log, "%b", scan_out);
      #1;
    end
    $fclose(log);

    // Chain contents at the last strobe, head first
    log = $fopen("contents.txt", "w");
{dumped}
    $fclose(log);
    $finish;
  end

endmodule
"""


def run(command, folder, log, limit):
    try:
        with open(folder / log, "w") as output:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish in {limit} s (log in {folder / log})")
    if result.returncode != 0:
        lines = [line for line in (folder / log).read_text().splitlines() if "ifnone with an edge" not in line]
        print("\n".join(lines[:30]), file=sys.stderr)
        raise CheckError(f"{command[0]} failed (log in {folder / log})")


def delay_found(inputs, outputs):
    for delay in range(len(outputs)):
        pairs = list(zip(inputs, outputs[delay:]))
        if len(pairs) < 16:
            break
        for inverted in (0, 1):
            if all(output == str(bit ^ inverted) for bit, output in pairs):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST))
    parser.add_argument("--out", default=str(ROOT / "build/scan_shift_check"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    netlist = Path(args.netlist).resolve()
    out = Path(args.out).resolve()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    for path in [netlist, *MACROS, *(CELL_MODELS / name for name in KIT_FILES)]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # STRUCTURE
    design = Design(netlist)
    chains, problems = check_chains(design)
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    if any(traced is None or not traced["flops"] for traced in chains):
        raise CheckError("a chain could not be traced or holds no flop")

    # SHIFT
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "cells", ignore_errors=True)
    for name in ("scan_shift_tb.vvp", "scan_out.txt", "contents.txt", "compile.log", "simulation.log"):
        (out / name).unlink(missing_ok=True)
    models = cell_models(netlist.read_text(), out / "cells")
    cycles = max(len(traced["flops"]) for traced in chains) + EXTRA_BITS
    generator = random.Random(2024)
    pattern = [[generator.getrandbits(1) for chain in range(CHAINS)] for cycle in range(cycles)]
    (out / "pattern.mem").write_text("".join(
        "".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n" for bits in pattern))
    (out / "scan_shift_tb.sv").write_text(bench(design, chains, cycles))

    sources = ["scan_shift_tb.sv", str(netlist), *map(str, MACROS), *map(str, models)]
    run(["iverilog", "-g2012", "-o", "scan_shift_tb.vvp", "-s", "scan_shift_tb", *sources], out, "compile.log", args.timeout)
    run(["vvp", "-n", "scan_shift_tb.vvp"], out, "simulation.log", args.timeout)
    strobes = (out / "scan_out.txt").read_text().split()
    contents = (out / "contents.txt").read_text().split()
    if len(strobes) != cycles or len(contents) != CHAINS:
        raise CheckError(f"the simulation wrote {len(strobes)} strobes and {len(contents)} chain contents")

    # COMPARE
    # scan_out against scan_in delayed by the chain's latency, then every flop at the last
    # strobe against the bit it must hold.
    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'falling':>7} {'latency':>7} {'compared':>8} "
          f"{'mismatches':>10} {'flops wrong':>11}")
    failed = bool(problems)
    last = cycles - 1
    for chain, traced in enumerate(chains):
        latency = traced["latency"]
        inputs = [bits[chain] for bits in pattern]
        outputs = [strobe[CHAINS - 1 - chain] for strobe in strobes]
        compared = cycles - latency
        mismatches = sum(1 for cycle in range(latency, cycles)
                         if outputs[cycle] != str(inputs[cycle - latency] ^ traced["inverted"]))
        wrong = [flop for flop, time, polarity, value in
                 zip(traced["flops"], traced["times"], traced["polarity"], contents[chain])
                 if value != str(inputs[last - time // 2] ^ polarity)]
        falling = traced["edges"].count("fall")
        print(f"{chain:>5} {chain_clock(chain):>8} {len(traced['flops']):>6} {falling:>7} {latency:>7} "
              f"{compared:>8} {mismatches:>10} {len(wrong):>11}")
        if mismatches:
            failed = True
            found = delay_found(inputs, outputs)
            if found:
                print(f"SCAN FAIL chain {chain}: scan_out follows scan_in after {found[0]} cycles, "
                      f"{'inverted' if found[1] else 'not inverted'}, instead of {latency}, "
                      f"{'inverted' if traced['inverted'] else 'not inverted'}")
            else:
                print(f"SCAN FAIL chain {chain}: scan_out does not follow scan_in at any delay")
        if wrong:
            failed = True
            print(f"SCAN FAIL chain {chain}: {len(wrong)} flops hold a wrong bit, first {wrong[0]}")
    if failed:
        raise CheckError("scan shift check failed")
    others = sum(1 for cell, pins in design.instances.values() if re.match(r"(DFF|DHL|DLL)", master(cell)))
    print(f"scan shift check passed on {netlist}: {CHAINS} chains, "
          f"{sum(len(traced['flops']) for traced in chains)} scan flops, {others} flops and latches without scan")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"SCAN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
