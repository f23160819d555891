#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_profile.py
# Period-substituted SDC and timing profile tables
# -----------------------------------------------------------------------------
import argparse
import csv
import difflib
import json
import os
import re
import sys

# =============================================================================
# Constraints
# =============================================================================
CORE_CLOCK = re.compile(r"^(\s*create_clock\s+-name\s+core_clk\s+-period\s+)(\S+)(\s.*)$")


def fail(text):
    sys.exit(f"timing_profile: {text}")


def write_sdc(source, target, period):
    with open(source) as handle:
        before = handle.read().splitlines(keepends=True)
    after = []
    changed = 0
    for line in before:
        match = CORE_CLOCK.match(line.rstrip("\n"))
        if match:
            line = f"{match.group(1)}{period}{match.group(3)}\n"
            changed += 1
        after.append(line)

    # Exactly the core clock's create_clock line may differ, and it must now
    # carry the new period.
    diff = [line for line in difflib.unified_diff(before, after, n=0)
            if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    removed = [line for line in diff if line.startswith("-")]
    added = [line for line in diff if line.startswith("+")]
    if changed != 1 or len(removed) != 1 or len(added) != 1:
        fail(f"{source}: the substitution changed {len(removed)} lines over {changed} core_clk "
             f"create_clock lines, expected exactly one")
    if not CORE_CLOCK.match(added[0][1:].rstrip("\n")) or f"-period {period} " not in added[0]:
        fail(f"{source}: the changed line is not the core clock's period: {added[0].strip()}")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.writelines(after)
    print(f"timing_profile: {target}: {removed[0][1:].strip()}  ->  {added[0][1:].strip()}")


# =============================================================================
# Placement
# =============================================================================
ORIENTATIONS = {"N", "S", "FN", "FS"}


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and (macro, pin) not in pins:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    pins[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    scale, components, ports = 1000.0, {}, {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith(("COMPONENTS ", "PINS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and section and stripped.split()[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section:
                entry += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = entry.split()
                entry = ""
                if words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                        orient = words[at + 5]
                        if section == "COMPONENTS":
                            components[name] = (words[2], x, y, orient)
                        else:
                            ports[name] = (x, y)
                        break
    if not components:
        fail(f"{path}: no placed components")
    return components, ports


def oriented(point, size, orient):
    (px, py), (width, height) = point, size
    if orient not in ORIENTATIONS:
        fail(f"orientation {orient} is not handled")
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return px, py


class Placement:
    """Pin and instance positions of one level, or of the flat top."""

    def __init__(self, lefs, top_def, slice_def=None):
        self.sizes, self.pins = read_lef(lefs)
        self.components, self.ports = read_def(top_def)
        self.inner = read_def(slice_def)[0] if slice_def else None

    def instance_point(self, components, instance, pin):
        if instance not in components:
            fail(f"instance {instance} is not placed")
        master, x, y, orient = components[instance]
        if master not in self.sizes:
            fail(f"master {master} has no LEF size")
        size = self.sizes[master]
        # Macro pins by their LEF shape, cells by their centre
        local = self.pins.get((master, pin)) if pin else None
        if local is None:
            local = (size[0] / 2, size[1] / 2)
        dx, dy = oriented(local, size, orient)
        return x + dx, y + dy

    def point(self, name):
        if name in self.ports:
            return self.ports[name]
        instance, _, pin = name.rpartition("/")
        match = re.match(r"^(u_slice\d)/(.+)$", instance)
        if match and self.inner is not None:
            slice_name, inner = match.groups()
            master, x, y, orient = self.components[slice_name]
            local = self.instance_point(self.inner, inner, pin)
            dx, dy = oriented(local, self.sizes[master], orient)
            return x + dx, y + dy
        return self.instance_point(self.components, instance, pin)

    def distance(self, start, end):
        (x1, y1), (x2, y2) = self.point(start), self.point(end)
        return abs(x1 - x2) + abs(y1 - y2)


# =============================================================================
# Run outputs
# =============================================================================
def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)


def short(name, width=46):
    name = name.replace("u_payload_engine.", "pe.").replace("u_lookup_router.", "lr.")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def path_rows(paths, placement):
    rows = []
    for path in paths:
        distance = placement.distance(path["start_place"], path["end_place"])
        rows.append([path["slack"], short(path["start"]), short(path["end"]), path["start_unit"], path["end_unit"],
                     path["levels"], path["cell_ps"] + ("*" if path["launch_ps"] == "-" else ""), path["wire_ps"],
                     path["launch_ps"], path["fanout"],
                     f"{distance:.1f}"])
    return rows


PATH_HEADERS = ["Slack", "Start", "End", "Start unit", "End unit", "Levels", "Cell", "Wire", "Launch", "Fanout",
                "Distance"]


def group_table(endpoints):
    groups = {}
    for row in endpoints:
        slack = float(row["slack"])
        entry = groups.setdefault(row["group"], [0, 0, float("inf"), 0.0])
        entry[0] += 1
        entry[2] = min(entry[2], slack)
        if slack < 0:
            entry[1] += 1
            entry[3] += slack
    return groups


# =============================================================================
# SRAM Liberty
# =============================================================================
def liberty_tables(path, pin, timing_type):
    """Every value of the tables of one pin's arcs of one timing type."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"(pin|bus)\(\s*{pin}\s*\)", text)
    if not start:
        fail(f"{path}: no pin {pin}")
    depth, at = 0, text.index("{", start.end())
    for end in range(at, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[at:end]
    values = []
    for arc in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        block = body[arc.end():]
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind or kind.group(1) != timing_type:
            continue
        for table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            found = re.search(table_name + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block)
            if found:
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", found.group(1))]
        break
    if not values:
        fail(f"{path}: no {timing_type} table on {pin}")
    return values


def sram_rows(nldm, period_ps):
    rows = []
    for name, inputs in (("fakeram_256x64", ("addr_in", "wd_in", "we_in", "ce_in")),
                         ("fakeram_256x128", ("addr_in", "wd_in", "we_in", "ce_in"))):
        path = os.path.join(nldm, f"{name}.lib")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        output = liberty_tables(path, "rd_out", "rising_edge")
        setups = [value for pin in inputs for value in liberty_tables(path, pin, "setup_rising")]
        # Liberty times are in ns, the late derate is 10%.
        late_output = max(output) * 1.10 * 1000
        late_setup = max(setups) * 1.10 * 1000
        rows.append([name, f"{min(output) * 1000:.0f} to {max(output) * 1000:.0f}", f"{late_output:.1f}",
                     f"{max(setups) * 1000:.0f}", f"{late_setup:.1f}",
                     f"{period_ps - late_output:.1f}", f"{period_ps - late_output - late_setup:.1f}"])
    return rows


# =============================================================================
# Report
# =============================================================================
def report(arguments):
    designs = {}
    for name, top_def, slice_def, slice_lef in arguments.design:
        lefs = arguments.lef + ([] if slice_lef == "-" else [slice_lef])
        designs[name] = {"lefs": lefs, "def": top_def, "slice_def": None if slice_def == "-" else slice_def}
    period = arguments.period
    out = []
    heading = lambda text, mark: out.extend(["", text, mark * len(text), ""])

    heading(f"Worst paths at {arguments.base} ps", "=")
    placements = {}
    for design, inputs in designs.items():
        placements[design] = Placement(inputs["lefs"], inputs["def"], inputs.get("slice_def"))
        for check, corner, count in (("setup", "SS", 20), ("hold", "FF", 10)):
            folder = os.path.join(arguments.profile, design, f"{corner}_{check}_{arguments.base}")
            summary = read_summary(os.path.join(folder, "summary.tsv"))
            paths = read_tsv(os.path.join(folder, "paths.tsv"))
            if len(paths) < count:
                fail(f"{folder}: {len(paths)} paths, expected {count}")
            heading(f"{design}, {check} at {corner}, worst {summary['worst_ps']} ps", "-")
            out.append(table(PATH_HEADERS, path_rows(paths, placements[design])))

    heading(f"Endpoint groups at {period} ps against {arguments.base} ps", "=")
    failing = {}
    for design in designs:
        fast = os.path.join(arguments.profile, design, f"SS_setup_{period}")
        base = os.path.join(arguments.profile, design, f"SS_setup_{arguments.base}")
        groups = group_table(read_tsv(os.path.join(fast, "endpoints.tsv")))
        before = group_table(read_tsv(os.path.join(base, "endpoints.tsv")))
        summary = read_summary(os.path.join(fast, "summary.tsv"))
        if int(summary["endpoints"]) != sum(entry[0] for entry in groups.values()):
            fail(f"{fast}: endpoint count does not add up")
        heading(f"{design}, setup at SS, worst {summary['worst_ps']} ps, total {summary['total_ps']} ps", "-")
        rows = []
        for name, (count, failed, worst, total) in sorted(groups.items(), key=lambda item: item[1][2]):
            rows.append([name, count, failed, f"{worst:.1f}", f"{total:.1f}", f"{before[name][2]:.1f}"
                         if name in before else "-"])
            if worst < -20:
                failing.setdefault(design, []).append(name)
        out.append(table(["Group", "Endpoints", "Failing", "WNS", "TNS", f"WNS at {arguments.base}"], rows))
        unmatched = [row for row in read_tsv(os.path.join(fast, "endpoints.tsv")) if row["group"] == "none"]
        out.append("")
        out.append(f"Endpoints in no group: {len(unmatched)}" +
                   "".join(f"\n  {row['end']} from {row['start']} ({row['slack']} ps)" for row in unmatched))

    heading(f"Groups failing by more than 20 ps at {period} ps", "=")
    for design, names in failing.items():
        paths = read_tsv(os.path.join(arguments.profile, design, f"SS_setup_{period}", "group_paths.tsv"))
        for name in names:
            heading(f"{design}, {name}", "-")
            chosen = [path for path in paths if path["group"] == name]
            out.append(table(PATH_HEADERS + ["Fanout pin"],
                             [row + [short(path["fanout_pin"], 40)]
                              for row, path in zip(path_rows(chosen, placements[design]), chosen)]))

    heading(f"SRAM clock to output and setup against {period} ps", "=")
    out.append(table(["SRAM", "Clock to output", "Late x1.10", "Setup", "Late x1.10", "Left after output",
                      "Left after both"], sram_rows(arguments.nldm, period)))

    heading("Power at 1.25 ns from the sign-off reports", "=")
    rows = []
    for level in ("cbc_slice", "cbc_top", "cbc_slice_b", "cbc_top_b"):
        path = os.path.join(arguments.signoff, level, "report.json")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "macro_power_mw")
        missing = [key for key in keys if key not in figures]
        if missing:
            fail(f"{path}: no {', '.join(missing)}")
        rows.append([level] + [f"{figures[key]:.2f}" for key in keys])
    out.append(table(["Level", "Total", "Internal", "Switching", "Leakage", "Clock", "Macros"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out).lstrip() + "\n")
    print(f"timing_profile: tables in {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("source")
    sdc.add_argument("target")
    sdc.add_argument("period")
    tables = commands.add_parser("report")
    tables.add_argument("--profile", required=True)
    tables.add_argument("--signoff", required=True)
    tables.add_argument("--nldm", required=True)
    tables.add_argument("--lef", nargs="+", required=True)
    tables.add_argument("--design", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "SLICE_DEF", "SLICE_LEF"))
    tables.add_argument("--period", type=int, required=True)
    tables.add_argument("--base", type=int, required=True)
    tables.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "sdc":
        write_sdc(arguments.source, arguments.target, arguments.period)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
