#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# INTERFACES
# Each pin goes to the first pattern that matches its name. Scan pins k of
# the top belong to tile k // 6 below 24 and to the top's own chains above.
INTERFACES = {
    "whitener": [
        ("Clocks", r"^(clk|cfg_clk)$"),
        ("Resets", r"^(rst_n|cfg_rst_n)$"),
        ("Range FFT stream (s_axis)", r"^s_axis_"),
        ("Doppler stream (m_axis)", r"^m_axis_"),
        ("Registers (s_axil, irq)", r"^(s_axil_|irq$)"),
        ("Test controls", r"^(scan_en|test_mode)$"),
        ("Scan, tile chains", r"^scan_(in|out)\[([0-9]|1[0-9]|2[0-3])\]$"),
        ("Scan, top chains", r"^scan_(in|out)\["),
        ("Supply", r"^(VDD|VSS)$"),
    ],
    "rotation_tile": [
        ("Clock and reset", r"^(clk|rst_n)$"),
        ("Forward chain in", r"^fwd_in_"),
        ("Forward chain out", r"^fwd_out_"),
        ("Return chain in", r"^ret_in_"),
        ("Return chain out", r"^ret_out_"),
        ("Configuration", r"^cfg_"),
        ("Factor port", r"^fac_"),
        ("Scan and test", r"^(scan_|test_mode$)"),
        ("Supply", r"^(VDD|VSS)$"),
    ],
}
COLUMNS = ["name", "direction", "side", "layer", "x_um", "y_um"]
EDGE_UM = 1.0  # a shape farther than this from every edge is an area pin


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_list(database_path, output):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                gaps = {
                    "west": box.xMin() - die.xMin(),
                    "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(),
                    "north": die.yMax() - box.yMax(),
                }
                side = min(gaps, key=gaps.get)
                if gaps[side] > EDGE_UM * units:
                    side = "area"
                rows.append([term.getName(), term.getIoType().lower(), side, box.getTechLayer().getName(),
                             f"{(box.xMin() + box.xMax()) / 2 / units:.3f}",
                             f"{(box.yMin() + box.yMax()) / 2 / units:.3f}"])
    if not rows:
        sys.exit(f"pin_list: {database_path} has no pins")
    rows.sort(key=lambda row: (natural(row[0]), float(row[4]), float(row[5])))
    with open(output, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"pin_list: {len(rows)} pin shapes of {block.getName()} in {output}")


def summary(level, pin_list):
    """An RST table of each interface's pin count, sides, layers and span."""
    groups = {title: [] for title, _ in INTERFACES[level]}
    with open(pin_list) as source:
        for row in csv.DictReader(source):
            for title, pattern in INTERFACES[level]:
                if re.search(pattern, row["name"]):
                    groups[title].append(row)
                    break
            else:
                sys.exit(f"pin_list: {row['name']} belongs to no interface of {level}")

    table = [("Interface", "Pins", "Side", "Layer", "Span (µm)")]
    for title, rows in groups.items():
        if not rows:
            continue
        names = {row["name"] for row in rows}
        sides = sorted({row["side"] for row in rows})
        layers = sorted({row["layer"] for row in rows})
        # Supply straps run across the block, so their span is the spread of
        # the straps between the two edges that they reach.
        if title == "Supply":
            sides = [side for side in sides if side != "area"][:1]
        spans = []
        for side in sides:
            axis = "x_um" if side in ("north", "south") else "y_um"
            values = [float(row[axis]) for row in rows if row["side"] == side or title == "Supply"]
            spans.append(f"{'x' if axis == 'x_um' else 'y'} {min(values):,.1f} to {max(values):,.1f}")
        if title == "Supply":
            count = f"{len(names)} ({len(rows)} shapes)"
            sides = ["straps"]
        else:
            count = str(len(names))
        table.append((title, count, ", ".join(sides), ", ".join(layers), "; ".join(spans)))

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", metavar="LEVEL", choices=sorted(INTERFACES))
    parser.add_argument("source", help="the level's database, or its pin list with --summary")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()
    if args.summary:
        text = summary(args.summary, args.source)
        if args.output:
            with open(args.output, "w") as out:
                out.write(text + "\n")
        print(text)
    elif args.output:
        write_list(args.source, args.output)
    else:
        parser.error("a pin list needs an output file")


if __name__ == "__main__":
    main()
