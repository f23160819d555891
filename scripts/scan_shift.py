#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of every chain of a netlist
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}}

SLICES = 4

# Cycles beyond the longest chain, and the fewest bits a match must cover
MARGIN = 256
MIN_WINDOW = 64
SEED = 18


# =============================================================================
# Netlist
# =============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.spans = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    module = None
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def skip_to_semicolon():
        while take()[0] != ";":
            pass

    while position < len(tokens):
        word = take()[0]
        if word == "module":
            module = Module(name_of(take()[0]))
            modules[module.name] = module
            skip_to_semicolon()
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout"):
            width = 1
            if tokens[position][0] == "[":
                high = int(tokens[position + 1][0])
                low = int(tokens[position + 3][0])
                width = abs(high - low) + 1
                position += 5
            while True:
                token = take()[0]
                if token == ";":
                    break
                if token != ",":
                    module.ports[name_of(token)] = (word, width)
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            skip_to_semicolon()
        elif word == "assign":
            left = name_of(take()[0])
            take()
            right = name_of(take()[0])
            module.assigns[left] = right
            skip_to_semicolon()
        elif module is not None:
            cell = word
            instance = name_of(take()[0])
            take()
            pins = {}
            while True:
                token = take()[0]
                if token == ")":
                    break
                if token != ".":
                    continue
                pin = take()[0]
                take()
                nets = []
                while True:
                    token, start, end = take()
                    if token == ")":
                        break
                    if token in ("{", "}", ","):
                        continue
                    nets.append(name_of(token))
                    if pin in ("SI", "SE"):
                        module.spans[(instance, pin)] = (start, end)
                pins[pin] = nets
            take()
            module.instances[instance] = (cell, pins)
    return text, modules


def driver_map(module, outputs_of):
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        outputs = outputs_of(cell)
        for pin, nets in pins.items():
            if pin not in outputs:
                continue
            for index, net in enumerate(nets):
                drivers[net] = (instance, cell, pin, len(nets) - 1 - index)
    return drivers


def outputs_of_cell(slice_outputs):
    def outputs(cell):
        if cell == "cbc_slice":
            return slice_outputs
        return MACRO_OUTPUTS.get(cell, CELL_OUTPUTS)
    return outputs


# =============================================================================
# Chain tracing
# =============================================================================
# Each chain is followed back from its scan_out port to a scan_in port. A
# slice instance stands for the chain of its own netlist with the same index.
class Chain:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.source = None
        self.members = []
        self.fault = ""


def trace_chain(module, drivers, index, slice_chains=None):
    chain = Chain()
    net = f"scan_out[{index}]"
    for _ in range(200000):
        if net is None:
            chain.fault = f"open input after {chain.flops} flops"
            return chain
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            chain.source = int(match.group(1))
            return chain
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if re.fullmatch(r"\d+'[bB][01xz]", net):
            chain.fault = f"tied to {net} after {chain.flops} flops"
            return chain
        if net not in drivers:
            chain.fault = f"net {net} has no driver"
            return chain
        instance, cell, pin, bit = drivers[net]
        pins = module.instances[instance][1]
        if cell.startswith("SDFH") and pin == "QN":
            chain.flops += 1
            chain.inversions += 1
            chain.members.append(instance)
            net = (pins.get("SI") or [None])[0]
        elif re.match(r"(BUF|HB)", cell):
            net = (pins.get("A") or [None])[0]
        elif re.match(r"(INV|CKINV)", cell):
            chain.inversions += 1
            net = (pins.get("A") or [None])[0]
        elif cell == "cbc_slice" and pin == "scan_out" and slice_chains is not None:
            inner = slice_chains[bit]
            if inner.fault:
                chain.fault = f"{instance} chain {bit}: {inner.fault}"
                return chain
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.members.append(f"{instance}/chain {bit}")
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
        else:
            chain.fault = f"net {net} driven by {cell} {instance}.{pin}"
            return chain
    chain.fault = "no scan_in port reached"
    return chain


def trace_all(module, drivers, count, slice_chains=None):
    return [trace_chain(module, drivers, index, slice_chains) for index in range(count)]


def load(level, netlist, slice_netlist):
    slice_text, slice_modules = read_netlist(slice_netlist)
    slice_module = slice_modules["cbc_slice"]
    slice_outputs = {port for port, (direction, _) in slice_module.ports.items() if direction == "output"}
    outputs = outputs_of_cell(slice_outputs)
    slice_chains = trace_all(slice_module, driver_map(slice_module, outputs), slice_module.ports["scan_in"][1])
    if level == "slice":
        return slice_text, slice_module, slice_chains
    text, modules = read_netlist(netlist)
    module = modules["cbc_top"]
    count = module.ports["scan_in"][1]
    return text, module, trace_all(module, driver_map(module, outputs), count, slice_chains)


# =============================================================================
# Stitching report
# =============================================================================
def read_report(path):
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        column = header.index("flops")
        for line in report:
            fields = line.split()
            if len(fields) > column and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[column])
    return lengths


# =============================================================================
# Broken copy
# =============================================================================
# A copy of the netlist in which the flop in the middle of chain 2 has its
# SI swapped with that of the middle flop of chain 5 (swap), its SI tied low
# (cut), or its SE tied low (enable). The last one leaves the traced chain
# intact, so only the shift can find it.
def break_netlist(text, module, chains, how, path):
    first = chains[2].members[len(chains[2].members) // 2]
    second = chains[5].members[len(chains[5].members) // 2]
    first_span = module.spans[(first, "SI")]
    second_span = module.spans[(second, "SI")]
    if how == "swap":
        edits = [(first_span, text[second_span[0]:second_span[1]]),
                 (second_span, text[first_span[0]:first_span[1]])]
        print(f"broken copy: SI of {first} (chain 2) and {second} (chain 5) swapped")
    elif how == "cut":
        edits = [(first_span, "1'b0")]
        print(f"broken copy: SI of {first} (chain 2) tied low")
    else:
        edits = [(module.spans[(first, "SE")], "1'b0")]
        print(f"broken copy: SE of {first} (chain 2) tied low")
    for (start, end), replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as broken:
        broken.write(text)


# =============================================================================
# Cell models
# =============================================================================
# The kit models are RVT only. The L and SL copies take the same bodies under
# their own names, with the primitives left to the RVT files. Cells that the
# replacement file defines are dropped from every copy.
def write_cell_models(kit_dir, replacements, out_dir):
    replaced = set()
    for path in replacements:
        with open(path) as source:
            replaced |= set(re.findall(r"^`\w+\((\w+)\)", source.read(), re.M))
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for flavour in ("R", "L", "SL"):
        path = os.path.join(out_dir, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for name in CELL_FILES:
                with open(os.path.join(kit_dir, name)) as source:
                    text = source.read()
                if flavour != "R":
                    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                text = re.sub(r"^module (\w+)\b.*?^endmodule\b",
                              lambda match: "" if match.group(1) in replaced else match.group(0),
                              text, flags=re.S | re.M)
                out.write(text)
                out.write("\n`resetall\n")
        written.append(path)
    return written


# =============================================================================
# Patterns and comparison
# =============================================================================
def make_patterns(chains, cycles):
    patterns = []
    for chain in range(chains):
        generator = random.Random(SEED * 1000 + chain)
        patterns.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    return patterns


def write_patterns(path, patterns):
    cycles = len(patterns[0])
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(pattern[cycle] for pattern in reversed(patterns)) + "\n")


def read_capture(path, chains):
    captured = [[] for _ in range(chains)]
    with open(path) as capture:
        for line in capture:
            word = line.strip()
            if len(word) != chains:
                continue
            for chain in range(chains):
                captured[chain].append(word[chains - 1 - chain])
    return ["".join(bits) for bits in captured]


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


# Output bit t is the pattern bit t - d, complemented when the path inverts.
def matches(output, pattern):
    found = []
    cycles = len(output)
    flipped = inverted(pattern)
    for delay in range(cycles - MIN_WINDOW + 1):
        window = output[delay:]
        if window == pattern[:cycles - delay]:
            found.append((delay, False))
        if window == flipped[:cycles - delay]:
            found.append((delay, True))
    return found


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="models that replace kit cells")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--compile", required=True, help="simulator command that builds the harness")
    parser.add_argument("--run-args", default="")
    parser.add_argument("--break", dest="broken", choices=["swap", "cut", "enable"])
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Netlists and traced chains
    netlist, slice_netlist = args.netlist, args.slice_netlist
    if args.level == "slice":
        slice_netlist = netlist
    text, module, chains = load(args.level, netlist, slice_netlist)
    count = len(chains)
    if args.broken:
        broken = os.path.join(args.work, f"broken_{args.broken}.v")
        break_netlist(text, module, chains, args.broken, broken)
        netlist = broken
        if args.level == "slice":
            slice_netlist = broken
        text, module, chains = load(args.level, netlist, slice_netlist)
    print(f"netlist {netlist}: {len(module.instances)} instances, {count} chains, "
          f"{time.time() - started:.1f} s to read and trace")

    expected = read_report(args.report)
    if args.level == "top":
        # The top report lists the top's own chains, which come first on the
        # scan ports, and each slice copy then takes as many as its report lists.
        slice_expected = read_report(args.slice_report)
        own_chains = len(expected)
        slice_chains = len(slice_expected)
        if count != own_chains + SLICES * slice_chains:
            sys.exit(f"ERROR: netlist has {count} chains, reports give {own_chains} "
                     f"top and {SLICES} x {slice_chains} slice chains")
        for index in range(own_chains, count):
            expected[index] = slice_expected[(index - own_chains) % slice_chains]

    # Harness build
    longest = max([chain.flops for chain in chains] + list(expected.values()))
    cycles = longest + MARGIN
    patterns = make_patterns(count, cycles)
    pattern_file = os.path.abspath(os.path.join(args.work, "patterns.txt"))
    capture_file = os.path.abspath(os.path.join(args.work, "capture.txt"))
    write_patterns(pattern_file, patterns)

    cells = write_cell_models(args.kit_models, args.cells, os.path.join(args.work, "cells"))
    sources = cells + args.cells + args.models + [slice_netlist]
    if args.level == "top":
        sources.append(netlist)
    sources.append(args.harness)
    defines = [f"+define+SCAN_CHAINS={count}"] + (["+define+SCAN_TOP"] if args.level == "top" else [])
    command = shlex.split(args.compile) + defines + [
        "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.work, "obj"), "-o", "harness"] + sources
    build_started = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        print(f"FAIL: harness build, see {args.work}/build.log")
        return 1
    build_seconds = time.time() - build_started

    # Shift
    if os.path.exists(capture_file):
        os.remove(capture_file)
    run_started = time.time()
    command = [os.path.join(args.work, "obj", "harness")] + shlex.split(args.run_args) + [
        f"+patterns={pattern_file}", f"+capture={capture_file}", f"+cycles={cycles}"]
    with open(os.path.join(args.work, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(capture_file):
        print(f"FAIL: shift run, see {args.work}/run.log")
        return 1
    run_seconds = time.time() - run_started
    captured = read_capture(capture_file, count)

    # Per chain verdict
    print(f"{'chain':>5}  {'report':>6}  {'netlist':>7}  {'measured':>8}  {'inverts':>7}  {'inverted':>8}  result")
    passed = 0
    for index in range(count):
        chain = chains[index]
        want = expected.get(index)
        inverts = chain.inversions % 2 == 1
        own = matches(captured[index], patterns[index])
        others = [(other, delay) for other in range(count) if other != index
                  for delay, _ in matches(captured[index], patterns[other])]

        problems = []
        if chain.fault:
            problems.append(chain.fault)
        elif chain.source != index:
            problems.append(f"netlist chain starts at scan_in[{chain.source}]")
        if want != chain.flops:
            problems.append("netlist length differs from report")
        measured, inverted = "-", "-"
        if len(own) == 1:
            delay, complemented = own[0]
            measured, inverted = str(delay), "yes" if complemented else "no"
            if delay != want or delay != chain.flops:
                problems.append("shifted length differs")
            if complemented != inverts:
                problems.append(f"inversion differs from {chain.inversions} inverting stages")
        else:
            problems.append("several delays match" if own else "no delayed copy of its pattern")
        if others:
            problems.append("carries the pattern of chain " +
                            ", ".join(f"{other} at {delay}" for other, delay in others))

        passed += not problems
        verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
        print(f"{index:>5}  {want if want is not None else '-':>6}  {chain.flops:>7}  {measured:>8}  "
              f"{'yes' if inverts else 'no':>7}  {inverted:>8}  {verdict}")

    print(f"{passed} passed, {count - passed} failed")
    print(f"build {build_seconds:.0f} s, shift of {cycles} cycles {run_seconds:.1f} s, "
          f"total {time.time() - started:.0f} s")
    return 0 if passed == count else 1


if __name__ == "__main__":
    sys.exit(main())
