#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py
# M9 bump feed points for the top's IR check
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "M9"

# Bump array, in um
PITCH = 50.0
PAD = 16.0
EDGE = 8.0
STEP = 4.0

ROUTING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SHAPES = ("RECT", "POLYGON", "VIA")
TOKEN = re.compile(r"[();]|[^\s();]+")


class DefError(Exception):
    pass


# =============================================================================
# DEF
# =============================================================================
def tokenize(lines, first):
    tokens = []
    for line, text in enumerate(lines, first):
        tokens.extend((token, line) for token in TOKEN.findall(text))
    return tokens


def number(token, where, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: {what} '{token}' is not an integer")


def read_header(lines, path):
    dbu = None
    die = None
    for index, text in enumerate(lines, 1):
        fields = text.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(fields) != 5 or fields[4] != ";":
                raise DefError(f"{path}:{index}: cannot read the UNITS line")
            dbu = number(fields[3], f"{path}:{index}", "unit")
        elif fields[:1] == ["DIEAREA"]:
            values = [token for token in TOKEN.findall(text) if token not in ("(", ")", ";")][1:]
            if len(values) != 4:
                raise DefError(f"{path}:{index}: DIEAREA is not a rectangle of two corners")
            x0, y0, x1, y1 = (number(value, f"{path}:{index}", "die corner") for value in values)
            die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif fields[:1] == ["SPECIALNETS"]:
            break
    if not dbu:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line before SPECIALNETS")
    if die is None:
        raise DefError(f"{path}: no DIEAREA before SPECIALNETS")
    return dbu, die


def special_nets(lines, path):
    start = end = None
    for index, text in enumerate(lines):
        fields = text.split()
        if fields[:1] == ["SPECIALNETS"]:
            start = index
        elif fields[:2] == ["END", "SPECIALNETS"]:
            end = index
            break
    if start is None or end is None:
        raise DefError(f"{path}: no complete SPECIALNETS section")
    header = lines[start].split()
    if len(header) != 3 or header[2] != ";":
        raise DefError(f"{path}:{start + 1}: cannot read the SPECIALNETS line")
    return tokenize(lines[start + 1:end], start + 2)


def split_nets(tokens, path):
    nets = {}
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        if token != "-" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{line}: expected '- NET' and found '{token}'")
        name = tokens[index + 1][0]
        stop = index + 2
        while stop < len(tokens) and tokens[stop][0] != ";":
            stop += 1
        if stop == len(tokens):
            raise DefError(f"{path}:{line}: net {name} has no closing ';'")
        nets.setdefault(name, []).extend(tokens[index + 2:stop])
        index = stop + 1
    return nets


# Every segment of the supply nets is read in full, so that a truncated or
# unexpected line stops the run rather than dropping a stripe.
def read_segment(body, index, net, path):
    layer, line = body[index]
    if index + 1 >= len(body):
        raise DefError(f"{path}:{line}: {net} segment on {layer} has no width")
    width = number(body[index + 1][0], f"{path}:{body[index + 1][1]}", f"{net} width")
    index += 2

    while index + 2 < len(body) and body[index][0] == "+" and body[index + 1][0] in ("SHAPE", "STYLE", "MASK"):
        index += 3

    points = []
    vias = []
    last = None
    while index < len(body) and body[index][0] not in ("NEW", "+"):
        token, where = body[index]
        if token == "(":
            close = index + 1
            while close < len(body) and body[close][0] != ")":
                close += 1
            values = [value for value, _ in body[index + 1:close]]
            if close == len(body) or len(values) not in (2, 3):
                raise DefError(f"{path}:{where}: cannot read a point of {net} on {layer}")
            if last is None and "*" in values[:2]:
                raise DefError(f"{path}:{where}: first point of {net} on {layer} repeats a coordinate")
            x = last[0] if values[0] == "*" else number(values[0], f"{path}:{where}", "x")
            y = last[1] if values[1] == "*" else number(values[1], f"{path}:{where}", "y")
            last = (x, y)
            points.append(last)
            index = close + 1
        elif token == "DO":
            if index + 6 >= len(body) or body[index + 2][0] != "BY" or body[index + 4][0] != "STEP":
                raise DefError(f"{path}:{where}: cannot read a via array of {net}")
            index += 7
        elif token == "MASK":
            index += 2
        elif token in (")", ";"):
            raise DefError(f"{path}:{where}: unexpected '{token}' in {net} on {layer}")
        else:
            vias.append(token)
            index += 1

    if not points:
        raise DefError(f"{path}:{line}: {net} segment on {layer} has no points")
    return (layer, width, points, vias, line), index


def read_wiring(body, net, path):
    segments = []
    index = 0
    while index < len(body):
        token, line = body[index]
        if token == "(":
            while index < len(body) and body[index][0] != ")":
                index += 1
            index += 1
        elif token == "+" and index + 1 < len(body):
            keyword = body[index + 1][0]
            if keyword in ROUTING:
                index += 3 if keyword == "SHIELD" else 2
                while True:
                    segment, index = read_segment(body, index, net, path)
                    segments.append(segment)
                    if index < len(body) and body[index][0] == "NEW":
                        index += 1
                    else:
                        break
            elif keyword in SHAPES and index + 2 < len(body) and body[index + 2][0] == LAYER:
                raise DefError(f"{path}:{line}: {net} has a {keyword} on {LAYER}, which is not read as a stripe")
            else:
                index += 2
                while index < len(body) and body[index][0] != "+":
                    index += 1
        else:
            raise DefError(f"{path}:{line}: unexpected '{token}' in net {net}")
    return segments


# Stripes as (x, y0, y1, width) in database units
def read_stripes(segments, net, path):
    stripes = []
    for layer, width, points, vias, line in segments:
        if layer != LAYER:
            continue
        if vias or len(points) != 2 or width <= 0:
            raise DefError(f"{path}:{line}: {net} on {LAYER} is not a two-point wire with a width")
        (x0, y0), (x1, y1) = points
        if x0 != x1 or y0 == y1:
            raise DefError(f"{path}:{line}: {net} wire on {LAYER} is not vertical, as ASAP7 {LAYER} must be")
        stripes.append((x0, min(y0, y1), max(y0, y1), width))
    return sorted(stripes)


# =============================================================================
# Bumps
# =============================================================================
# VDD bumps stand on even columns and rows of a half-pitch lattice and VSS on
# odd ones. The lattice is centred on the die.
def place_bumps(die, dbu):
    half = round(PITCH / 2 * dbu)
    reach = round((EDGE + PAD / 2) * dbu)
    x0, y0, x1, y1 = die
    spans = (x1 - x0 - 2 * reach, y1 - y0 - 2 * reach)
    if min(spans) < 0:
        raise DefError("the die is too small for one pad")
    columns, rows = (span // half + 1 for span in spans)
    left = x0 + reach + (spans[0] - (columns - 1) * half) // 2
    bottom = y0 + reach + (spans[1] - (rows - 1) * half) // 2

    bumps = {net: [] for net in NETS}
    for row in range(rows):
        for column in range(columns):
            if column % 2 != row % 2:
                continue
            net = NETS[column % 2]
            bumps[net].append((left + column * half, bottom + row * half))
    return bumps


# A stripe counts as under a pad only when its centre line is, because the
# feed points sit on that line and must stay inside the pad.
def feed_points(centre, stripes, dbu):
    xc, yc = centre
    half = round(PAD / 2 * dbu)
    reach = [stripe for stripe in stripes if stripe[1] <= yc + half and stripe[2] >= yc - half]
    under = [stripe for stripe in reach if abs(stripe[0] - xc) <= half]
    moved = not under
    if moved:
        if not reach:
            return [], moved
        nearest = min(abs(stripe[0] - xc) for stripe in reach)
        under = [stripe for stripe in reach if abs(stripe[0] - xc) == nearest][:1]

    step = round(STEP * dbu)
    count = int(PAD // STEP) // 2
    points = set()
    for x, bottom, top, _ in under:
        for k in range(-count, count + 1):
            y = yc + k * step
            if bottom <= y <= top:
                points.add((x, y))
    return sorted(points), moved


# =============================================================================
# Output
# =============================================================================
def um(value, dbu):
    return f"{value / dbu:.3f}"


def write_sources(path, source, die, dbu, bumps, points, moved):
    rule = "# " + "-" * 77
    width = um(die[2] - die[0], dbu)
    height = um(die[3] - die[1], dbu)
    lines = [
        rule,
        f"# {os.path.basename(path)}",
        "# M9 bump feed points of the top",
        "# Generated by scripts/power_sources.py from the top's power grid. Do not edit by hand.",
        "#",
        f"# {'Grid':<16}{source} (make power-sources)",
        f"# {'Die':<16}{width} x {height} um",
        f"# {'Bump pitch':<16}{PITCH:.1f} um per rail, VSS offset by {PITCH / 2:.1f} um in x and y",
        f"# {'Pad':<16}{PAD:.1f} um square, at least {EDGE:.1f} um inside the die",
        f"# {'Point step':<16}{STEP:.1f} um along each {LAYER} stripe under a pad",
    ]
    for net in NETS:
        lines.append(f"# {net:<16}{len(bumps[net]):>3} bumps {sum(map(len, points[net])):>5} points"
                     f" {sum(moved[net]):>3} moved to the nearest stripe")
    # The SRAM Liberty already charges 2.28 mW a clocked SRAM, so no macro
    # power is added here.
    lines += [rule, "[power]", ""]

    for net in NETS:
        lines.append(f"sources.{net} = [")
        for centre, feed, shifted in zip(bumps[net], points[net], moved[net]):
            entries = ", ".join(f'["{LAYER}", {um(x, dbu):>8}, {um(y, dbu):>8}]' for x, y in feed)
            note = "  moved" if shifted else ""
            lines.append(f"    {entries},  # bump {um(centre[0], dbu)} {um(centre[1], dbu)}{note}")
        lines += ["]", ""]

    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".tmp", path)


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Writes the top's M9 bump feed points for the IR check.")
    parser.add_argument("def_file", nargs="?", default="build/cbc_top/3_pdn.def")
    parser.add_argument("--out", default="signoff/cbc_top.sources.toml")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read {args.def_file}: {error.strerror}")

    dbu, die = read_header(lines, args.def_file)
    nets = split_nets(special_nets(lines, args.def_file), args.def_file)

    stripes = {}
    for net in NETS:
        if net not in nets:
            raise DefError(f"{args.def_file}: no special net {net}")
        stripes[net] = read_stripes(read_wiring(nets[net], net, args.def_file), net, args.def_file)
    empty = [net for net in NETS if not stripes[net]]
    if empty:
        raise DefError(f"{args.def_file}: no {LAYER} stripes of {' or '.join(empty)}")

    bumps = place_bumps(die, dbu)
    points = {}
    moved = {}
    for net in NETS:
        if not bumps[net]:
            raise DefError(f"no {net} bump fits on the die")
        results = [feed_points(centre, stripes[net], dbu) for centre in bumps[net]]
        for centre, (feed, _) in zip(bumps[net], results):
            if not feed:
                raise DefError(f"{net} bump at {um(centre[0], dbu)} {um(centre[1], dbu)} um"
                               f" has no {LAYER} stripe across its height")
        points[net] = [feed for feed, _ in results]
        moved[net] = [shifted for _, shifted in results]

    source = os.path.relpath(args.def_file) if os.path.isabs(args.def_file) else args.def_file
    write_sources(args.out, source, die, dbu, bumps, points, moved)

    print(f"die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, units {dbu} per um")
    for net in NETS:
        print(f"{net}: {len(stripes[net])} {LAYER} stripes, {len(bumps[net])} bumps,"
              f" {sum(map(len, points[net]))} points, {sum(moved[net])} bumps moved")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"power_sources: error: {error}", file=sys.stderr)
        sys.exit(1)
