#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")


def read_liberty(path):
    """The view's pins as {name: direction}, and its clock tree path figures."""
    text = open(path).read()
    pins = dict(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text))
    tree = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', text)
        if not match:
            sys.exit(f"model_accuracy: no {kind}_clock_tree_path in {path}")
        tree[kind] = float(match.group(1))
    return pins, tree


def write_wrapper(pins, path):
    """A module that brings every pin of the view out to a port of its name."""
    buses = {}
    for name, direction in pins.items():
        base, _, index = name.partition("[")
        width = int(index.rstrip("]")) + 1 if index else 0
        buses[base] = (direction, max(width, buses.get(base, (direction, 0))[1]))
    ports = []
    for base, (direction, width) in sorted(buses.items()):
        kind = {"input": "input", "output": "output"}.get(direction, "inout")
        ports.append(f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(path, "w") as out:
        out.write("module rotation_tile_view (\n" + ",\n".join(ports) + "\n);\n")
        out.write("  rotation_tile u_tile (\n" + connections + "\n  );\nendmodule\n")


def read_report(path):
    figures = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        kind, port, value = line.split()
        figures.setdefault(kind, {})[port] = float(value)
    if not os.path.exists(path + ".latency"):
        return figures
    with open(path + ".latency") as report:
        latency = report.read()
    match = re.search(r"rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency", latency, re.S)
    if not match:
        sys.exit(f"model_accuracy: no clock latency in {path}.latency")
    figures["insertion"] = {"min": float(match.group(1)), "max": float(match.group(2))}
    return figures


def run_session(session, args):
    corner, side = session
    report = os.path.join(args.build, f"{side}_{corner}.txt")
    environment = dict(os.environ, CORNER=corner, REPORT=report)
    if side == "view":
        environment.update(VIEW=os.path.join(args.lib_dir, f"rotation_tile_{corner}.lib"),
                           WRAPPER=os.path.join(args.build, f"wrapper_{corner}.v"), PERIOD=str(args.period))
    else:
        environment.update(NETLIST=args.netlist, SDC=args.sdc, SPEF=os.path.join(args.spef_dir, f"{corner}.spef"))
    script = "model_accuracy.tcl"
    if side == "boundary":
        script = "boundary_slack.tcl"
        environment.update(NETLIST=args.top_netlist, SDC=args.top_sdc,
                           TILE_LIB=os.path.join(args.lib_dir, f"rotation_tile_{corner}.lib"),
                           SPEF=os.path.join(args.top_spef_dir, f"{corner}.spef"))
    log_path = os.path.join(args.build, f"{side}_{corner}.log")
    with open(log_path, "w") as log:
        done = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                               os.path.join(os.path.dirname(os.path.abspath(__file__)), script)],
                              env=environment, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.exists(report):
        sys.exit(f"model_accuracy: the {side} session at {corner} failed, see {log_path}")
    return report


def compare(view, flat, tree):
    """Rows of (figure, view value and port, flat value and port, largest port difference, ports on one side)."""
    pairs = [
        ("Input to register, setup", "setup", max),
        ("Input to register, hold", "hold", max),
        ("Clock to output, latest", "output_max", max),
        ("Clock to output, earliest", "output_min", min),
    ]
    rows = []
    for title, kind, worst in pairs:
        model = view.get(kind, {})
        routed = flat.get(kind, {})
        shared = sorted(set(model) & set(routed))
        missing = sorted(set(model) ^ set(routed))
        if not shared:
            sys.exit(f"model_accuracy: no port has both figures for {title.lower()}")
        model_port = worst(shared, key=lambda port: model[port])
        routed_port = worst(shared, key=lambda port: routed[port])
        spread = max(shared, key=lambda port: abs(model[port] - routed[port]))
        rows.append((title, (model[model_port], model_port), (routed[routed_port], routed_port),
                     (model[spread] - routed[spread], spread), missing))
    for side in ("min", "max"):
        rows.append((f"Clock insertion, {side}", (tree[side], "clk"), (flat["insertion"][side], "clk"),
                     (tree[side] - flat["insertion"][side], "clk"), []))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--period", type=float, default=8.5)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef-dir", required=True)
    parser.add_argument("--top-sdc", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    trees = {}
    for corner in CORNERS:
        pins, trees[corner] = read_liberty(os.path.join(args.lib_dir, f"rotation_tile_{corner}.lib"))
        write_wrapper(pins, os.path.join(args.build, f"wrapper_{corner}.v"))
    sessions = [(corner, side) for corner in CORNERS for side in ("view", "flat", "boundary")]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        reports = dict(zip(sessions, pool.map(lambda session: run_session(session, args), sessions)))

    lines = ["corner figure view_ns view_port flat_ns flat_port largest_difference_ns on_port"]
    notes = []
    for corner in CORNERS:
        rows = compare(read_report(reports[(corner, "view")]), read_report(reports[(corner, "flat")]), trees[corner])
        for title, model, routed, spread, missing in rows:
            lines.append(f"{corner} {title.replace(' ', '_').replace(',', '')} {model[0]:.3f} {model[1]} "
                         f"{routed[0]:.3f} {routed[1]} {spread[0]:+.3f} {spread[1]}")
            if missing:
                notes.append(f"# {corner} {title.lower()}: timed on one side only: {' '.join(missing)}")
    # What the top has in hand for the views' error: its worst slack on a
    # path through a tile's data pin, timed by these views.
    lines.append("corner figure slack_ns endpoint")
    for corner in CORNERS:
        with open(reports[(corner, "boundary")]) as report:
            for line in report:
                kind, _, slack, endpoint = line.split()
                lines.append(f"{corner} {kind}_slack {float(slack):.3f} {endpoint}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines + notes) + "\n")
    print("\n".join(lines + notes))


if __name__ == "__main__":
    main()
