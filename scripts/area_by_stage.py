#!/usr/bin/env python3
"""Area of a level by stage and kind of cell, from its synthesized netlist and the stage dumps."""
import argparse
import collections
import re
import sys

KINDS = [
    "logic",
    "flops",
    "clock gates",
    "tie cells",
    "port buffers",
    "timing buffers",
    "clock tree",
    "hold buffers",
    "antenna diodes",
    "fill and decap",
]

# Names that the placer and repair give to the cells they add
NAME_KINDS = [
    (re.compile(r"clkbuf_"), "clock tree"),
    (re.compile(r"hold\d"), "hold buffers"),
    (re.compile(r"(input|output)\d+$|scan_out_buffer_"), "port buffers"),
    (re.compile(r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length)\d"), "timing buffers"),
    (re.compile(r"input_diode_|ANTENNA_"), "antenna diodes"),
]


class AreaError(Exception):
    pass


def read_dump(path):
    masters = {}
    instances = {}
    rows = None
    try:
        handle = open(path)
    except OSError as error:
        raise AreaError(f"stage dump {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master" and len(fields) == 5:
                masters[fields[1]] = (fields[2], fields[3] == "1", float(fields[4]))
            elif fields[0] == "rows" and len(fields) == 2:
                rows = float(fields[1])
            elif fields[0] == "inst" and len(fields) == 4:
                instances[fields[1]] = (fields[2], fields[3])
            else:
                raise AreaError(f"{path}:{number}: line not understood")
    if not instances or rows is None:
        raise AreaError(f"stage dump {path} has no instances or no rows")
    return masters, instances, rows


def master_kind(name, masters):
    if name not in masters:
        raise AreaError(f"cell {name} is in no library of the dumps")
    kind, sequential, _ = masters[name]
    if kind == "CORE_SPACER":
        return "fill and decap"
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    if "gcp_" in name:
        return "clock gates"
    if sequential:
        return "flops"
    if name.startswith("sg13g2_tie"):
        return "tie cells"
    return "logic"


def instance_kind(name, master, driven, masters):
    for pattern, kind in NAME_KINDS:
        if pattern.match(name):
            return kind
    kind = master_kind(master, masters)
    # A buffer on a clock net that the tree builder did not name is still part of the tree.
    if driven == "CLOCK" and kind == "logic":
        return "clock tree"
    return kind


def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise AreaError(f"netlist {path}: {error.strerror}")
    cells = collections.Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M))
    if not cells:
        raise AreaError(f"netlist {path} has no standard cells")
    for master in cells:
        master_kind(master, masters)
    return cells


def tally(instances, masters):
    """Cells and area by kind, and each instance's kind and master."""
    cells = collections.Counter()
    area = collections.Counter()
    kinds = {}
    for name, (master, driven) in instances.items():
        if masters[master][0] == "BLOCK":
            continue
        kind = instance_kind(name, master, driven, masters)
        kinds[name] = (kind, master)
        cells[kind] += 1
        area[kind] += masters[master][2]
    return cells, area, kinds


def changes(before, after, masters):
    """Added, removed and resized cells, and the area change, by kind."""
    added = collections.Counter()
    removed = collections.Counter()
    resized = collections.Counter()
    delta = collections.Counter()
    for name, (kind, master) in after.items():
        if name not in before:
            added[kind] += 1
            delta[kind] += masters[master][2]
        elif before[name][1] != master:
            old_kind, old_master = before[name]
            if old_kind != kind:
                raise AreaError(f"{name} changed kind from {old_kind} to {kind}")
            resized[kind] += 1
            delta[kind] += masters[master][2] - masters[old_master][2]
    for name, (kind, master) in before.items():
        if name not in after:
            removed[kind] += 1
            delta[kind] -= masters[master][2]
    return added, removed, resized, delta


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def signed(value):
    text = number(abs(value))
    if text == "0":
        return "0"
    return ("+" if value > 0 else "-") + text


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("stages", nargs="+", metavar="NAME=DUMP", help="stage dumps, in flow order")
    parser.add_argument("--output", help="reStructuredText tables, default standard output")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.stages:
            name, _, path = item.partition("=")
            if not path:
                raise AreaError(f"stage {item} is not NAME=DUMP")
            stages.append((name, read_dump(path)))
        masters = {}
        for _, (stage_masters, _, _) in stages:
            masters.update(stage_masters)

        synthesized = read_netlist(args.netlist, masters)
        synth_cells = collections.Counter()
        synth_area = collections.Counter()
        for master, count in synthesized.items():
            kind = master_kind(master, masters)
            synth_cells[kind] += count
            synth_area[kind] += count * masters[master][2]

        summary = [["synthesis", number(sum(synth_cells.values())),
                    number(sum(synth_area.values())), "", "0", "0"]]
        detail = []
        previous_area = sum(synth_area.values())
        previous = None
        for stage, (stage_masters, instances, rows) in stages:
            cells, area, kinds = tally(instances, masters)
            fill = "fill and decap"
            cell_count = sum(cells.values()) - cells[fill]
            cell_area = sum(area.values()) - area[fill]
            if previous is None:
                # The first stage holds the netlist as synthesized, so only cells it adds count.
                for kind in KINDS:
                    grown = cells[kind] - synth_cells[kind]
                    if grown:
                        detail.append([stage, kind, signed(grown), "", "",
                                       signed(area[kind] - synth_area[kind])])
            else:
                added, removed, resized, delta = changes(previous, kinds, masters)
                for kind in KINDS:
                    if added[kind] or removed[kind] or resized[kind]:
                        detail.append([stage, kind, number(added[kind]), number(removed[kind]),
                                       number(resized[kind]), signed(delta[kind])])
            summary.append([stage, number(cell_count), number(cell_area),
                            signed(cell_area - previous_area), number(cells[fill]), number(area[fill])])
            previous_area = cell_area
            previous = kinds
            last_cells, last_area, last_rows = cells, area, rows

        totals = []
        for kind in KINDS:
            if synth_cells[kind] or last_cells[kind]:
                totals.append([kind, number(synth_cells[kind]), number(last_cells[kind]),
                               number(synth_area[kind]), number(last_area[kind]),
                               signed(last_area[kind] - synth_area[kind])])
        fill = "fill and decap"
        final_cells = sum(last_cells.values()) - last_cells[fill]
        final_area = sum(last_area.values()) - last_area[fill]
        totals.append(["all but fill and decap", number(sum(synth_cells.values())), number(final_cells),
                       number(sum(synth_area.values())), number(final_area),
                       signed(final_area - sum(synth_area.values()))])
    except AreaError as error:
        print(f"area_by_stage: {error}", file=sys.stderr)
        return 1

    lines = ["Cells and area by stage (fill and decap apart)", ""]
    lines += table(["Stage", "Cells", "Cell area (um2)", "Change (um2)", "Fill and decap cells",
                    "Fill and decap area (um2)"], summary)
    lines += ["Changes by stage and kind", ""]
    lines += table(["Stage", "Kind", "Added", "Removed", "Resized", "Area change (um2)"], detail)
    lines += ["Synthesis to the last stage by kind", ""]
    lines += table(["Kind", "Cells synthesized", "Cells at the end", "Area synthesized (um2)",
                    "Area at the end (um2)", "Change (um2)"], totals)
    lines += [f"Rows of the last stage: {number(last_rows)} um2 of sites, of which the cells take "
              f"{100.0 * final_area / last_rows:.1f}%", f"and fill and decap the rest "
              f"({number(last_area[fill])} um2).", ""]
    text = "\n".join(lines)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
