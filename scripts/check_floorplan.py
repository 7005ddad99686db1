import argparse
import fnmatch
import os
import re
import subprocess
import sys

import odb

# TARGETS
CHAIN_FLOPS = 1000
TILE_CHAINS = 6
TOP_CHAINS = 8
TILES = 4
TILE_ASPECT = (1.4, 1.6)                # height over width, planned 1.5
TOP_ASPECT = (2.25, 2.75)               # width over height, planned 2.5
TILE_CHANNEL_UM = (40.0, 50.0)          # a link stage needs 40
FS_OFFSET = 0.05                        # of the tile row's width, from its centre
CLOCK_PIN_BAND = 0.05                   # of the tile row's width, either side of its centre
REGIONS = ["stream_output"]             # placement regions of the top, from flow/whitener/macros.tcl

# The routed tile aims at 60%. The clock tree and timing repair still add 5 to
# 20% of cell area after placement, so a placed tile is held a little lower.
PLACED_UTILISATION = (45.0, 62.0)
ROUTED_UTILISATION = (55.0, 65.0)

LEVELS = {
    "rotation_tile": {
        "sides": [("west", ["fwd_in_*", "ret_out_*"]), ("east", ["fwd_out_*", "ret_in_*"]), ("north", ["fac_*"]),
                  ("south", ["*"])],
        "route_layer": "Metal4",
        "supply_layer": "Metal5",
    },
    "whitener": {
        "sides": [("west", ["s_axis_*", "m_axis_*"]), ("south", ["*"])],
        "route_layer": "Metal5",
        "supply_layer": "TopMetal1",
    },
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def flow_settings(config, names):
    script = "show: ; @echo " + " ".join(f"{name}=$({name})" for name in names)
    result = subprocess.run(["make", "-s", "-f", config, "--eval", script, "show"], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    return dict(word.split("=", 1) for word in result.stdout.split())


def port_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2), box.getTechLayer()


def edge_of(block, point):
    die = block.getDieArea()
    distances = {"west": point[0] - die.xMin(), "east": die.xMax() - point[0],
                 "south": point[1] - die.yMin(), "north": die.yMax() - point[1]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= block.getDbUnitsPerMicron() else "inside"


def wanted_side(level, name):
    for side, patterns in LEVELS[level]["sides"]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def is_latch(master):
    return re.match(r"sg13g2_dl[lh]", master.getName()) is not None


def is_repeater(master):
    return re.search(r"_(buf|inv|dlygate)", master.getName()) is not None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


# OUTLINE AND UTILISATION
def check_outline(block, level, report):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    if level == "rotation_tile":
        ratio, bounds, words = height / width, TILE_ASPECT, "height over width"
    else:
        ratio, bounds, words = width / height, TOP_ASPECT, "width over height"
    report.item("outline", bounds[0] <= ratio <= bounds[1],
                f"{width:.1f} x {height:.1f} um, {words} {ratio:.2f} (target {bounds[0]} to {bounds[1]})")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.item("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    report.item("supplies", not floating, f"{len(floating)} supply pins off their supply net {floating[:3]}")
    if level != "rotation_tile":
        return

    core = block.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER")
    utilisation = 100.0 * cells / (core.dx() * core.dy())
    routed = any(net.getWire() for net in block.getNets() if not net.isSpecial())
    bounds = ROUTED_UTILISATION if routed else PLACED_UTILISATION
    report.item("utilisation", bounds[0] <= utilisation <= bounds[1],
                f"{utilisation:.1f}% of the core, {'routed' if routed else 'placed'} (target {bounds[0]:g} to {bounds[1]:g}%)")


# PINS
def check_pins(block, level, report):
    max_level = block.getTech().findLayer(LEVELS[level]["route_layer"]).getRoutingLevel()
    wrong_side, wrong_layer, supply = [], [], []
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        point, layer = port_box(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply.append((name, layer.getName() if layer else "none"))
            continue
        if point is None:
            wrong_side.append(f"{name} (unplaced)")
            continue
        side = edge_of(block, point)
        if side != wanted_side(level, name):
            wrong_side.append(f"{name} ({side})")
        if layer.getRoutingLevel() > max_level:
            wrong_layer.append(f"{name} ({layer.getName()})")
        heights[name] = point[1]
    report.item("pin_sides", not wrong_side, f"{len(wrong_side)} ports off their edge {wrong_side[:4]}")
    report.item("pin_layers", not wrong_layer, f"{len(wrong_layer)} ports above {LEVELS[level]['route_layer']} {wrong_layer[:4]}")
    wanted = LEVELS[level]["supply_layer"]
    report.item("supply_pins", bool(supply) and all(layer == wanted for _, layer in supply),
                f"{supply[:4]} (wanted on {wanted})")

    if level == "rotation_tile":
        pairs = [("fwd_in_", "fwd_out_"), ("ret_out_", "ret_in_")]
        unequal = [name for name in heights for west, east in pairs if name.startswith(west)
                   and heights[name] != heights.get(east + name[len(west):])]
        report.item("pin_pairs", not unequal, f"{len(unequal)} west link pins not level with their east partner {unequal[:4]}")


# ROUTING LAYERS AND GRID
def check_layers(block, level, settings, report):
    wanted = LEVELS[level]["route_layer"]
    given = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing_layer", given == wanted, f"MAX_ROUTING_LAYER is {given or 'unset'} (wanted {wanted})")

    grid = set()
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                grid |= {box.getTechLayer().getName() for box in wire.getWires() if not box.isVia()}
    top = LEVELS[level]["supply_layer"]
    highest = max(grid, key=lambda name: block.getTech().findLayer(name).getRoutingLevel(), default="none")
    report.item("grid_layers", highest == top, f"the grid's highest layer is {highest} (wanted {top})")


# MACROS
def pins_face_south(inst):
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    box = inst.getBBox()
    return bool(pins) and max(pin.yMax() for pin in pins) - box.yMin() < 0.1 * box.getDY()


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def check_macros(block, report):
    um = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}

    def find(prefix):
        hits = [inst for name, inst in macros.items() if re.match(rf"{prefix}([./]|$)", name)]
        return hits[0] if len(hits) == 1 else None

    tiles = [find(f"u_tile{index}") for index in range(TILES)]
    srams = {name: find(name) for name in ("u_ct0", "u_ct1", "u_ct2", "u_ct3", "u_ct4", "u_ct5", "u_fs")}
    missing = [f"u_tile{index}" for index, inst in enumerate(tiles) if inst is None]
    missing += [name for name, inst in srams.items() if inst is None]
    report.item("macros_found", not missing, f"{len(macros)} macros, missing {missing}")
    if missing:
        return

    boxes = {name: inst.getBBox() for name, inst in macros.items()}
    outside = [name for name, box in boxes.items() if not inside(box, die)]
    names = sorted(boxes)
    overlaps = [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
                if overlap(boxes[first], boxes[second])]
    report.item("macros_legal", not outside and not overlaps, f"outside the die {outside}, overlapping {overlaps}")

    # Tile row
    orients = {inst.getName(): inst.getOrient() for inst in tiles if inst.getOrient() != "R0"}
    report.item("tile_orientation", not orients, f"tiles not R0 {orients}")
    rows = {inst.getBBox().yMin() for inst in tiles}
    channels = [microns(block, tiles[index + 1].getBBox().xMin() - tiles[index].getBBox().xMax()) for index in range(TILES - 1)]
    in_row = len(rows) == 1 and min(rows) - core.yMin() < 0.25 * core.dy()
    report.item("tile_row", in_row and all(TILE_CHANNEL_UM[0] <= gap <= TILE_CHANNEL_UM[1] for gap in channels),
                f"one row along the south: {in_row}, channels west to east {[round(gap, 1) for gap in channels]} um "
                f"(target {TILE_CHANNEL_UM[0]:g} to {TILE_CHANNEL_UM[1]:g})")

    # Factor port on the tile's north edge, facing FS
    master = tiles[0].getMaster()
    factor = [mterm for mterm in master.getMTerms() if mterm.getName().startswith("fac_")]
    off_north = [mterm.getName() for mterm in factor if master.getHeight() - mterm.getBBox().yMax() > um]
    report.item("tile_factor_pins", bool(factor) and not off_north,
                f"{len(factor)} fac_ pins on {master.getName()}, {len(off_north)} off its north edge {off_north[:4]}")

    # SRAM strip
    facing = [name for name, inst in srams.items() if not pins_face_south(inst)]
    report.item("sram_pins_south", not facing, f"SRAMs whose pins do not face south {facing}")
    top_edge = max(inst.getBBox().yMax() for inst in srams.values())
    off_strip = [name for name, inst in srams.items() if top_edge - inst.getBBox().yMax() >= um]
    along_north = core.yMax() - top_edge < 0.05 * core.dy()
    row_left, row_right = tiles[0].getBBox().xMin(), tiles[-1].getBBox().xMax()
    row_centre = (row_left + row_right) / 2
    factor_store = srams["u_fs"].getBBox()
    fs_offset = abs((factor_store.xMin() + factor_store.xMax()) / 2 - row_centre) / (row_right - row_left)
    report.item("sram_strip", along_north and not off_strip and fs_offset <= FS_OFFSET,
                f"one strip along the north edge: {along_north}, out of the strip {off_strip}, "
                f"FS off the tile row's centre by {100 * fs_offset:.1f}% of its width (at most {100 * FS_OFFSET:g}%)")

    # Clock pins under the middle of the tile row
    off = []
    for name in ("clk", "cfg_clk"):
        point, _ = port_box(block.findBTerm(name))
        if point is None or edge_of(block, point) != "south" or abs(point[0] - row_centre) > CLOCK_PIN_BAND * (row_right - row_left):
            off.append(name)
    report.item("clock_pins", not off, f"clock ports away from the south edge under the tile row's centre: {off}")


# PLACEMENT REGIONS
def check_regions(block, report):
    found = {region.getName(): region for region in block.getRegions()}
    missing = [name for name in REGIONS if name not in found]
    outside, empty = [], []
    for name, region in found.items():
        boxes = region.getBoundaries()
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        if not members:
            empty.append(name)
        for inst in members:
            box = inst.getBBox()
            if inst.isPlaced() and not any(inside(box, bound) for bound in boxes):
                outside.append(f"{inst.getName()} ({name})")
    report.item("regions", not missing and not empty and not outside,
                f"missing {missing}, without members {empty}, {len(outside)} members outside their region {outside[:3]}")


# SCAN CHAINS
def clock_root(net, cache):
    if net is None:
        return None
    if net.getId() in cache:
        return cache[net.getId()]
    root = None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        root = ports[0]
    else:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inputs = [other for other in iterm.getInst().getITerms() if other.isInputSignal()
                          and other.getMTerm().getName() in ("A", "CLK")]
                root = clock_root(inputs[0].getNet(), cache) if inputs else None
    cache[net.getId()] = root
    return root


def first_stages(block):
    """Flops whose D is a reset port, through repeaters only."""
    found, queue = set(), [block.findBTerm(name).getNet() for name in ("rst_n", "cfg_rst_n") if block.findBTerm(name)]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms() if net else []:
            master = iterm.getInst().getMaster()
            if is_flop(master) and iterm.getMTerm().getName() == "D":
                found.add(iterm.getInst().getName())
            elif is_repeater(master) and iterm.isInputSignal():
                queue += output_nets(iterm.getInst())
    return found


def next_links(net):
    """The chain elements that a net feeds, through repeaters."""
    found, queue, seen = [], [net], set()
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bterm.getName(), None) for bterm in current.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster()
            if master.isBlock() and pin.startswith("scan_in"):
                found.append(("macro", inst, pin))
            elif is_flop(master) and pin == "SCD":
                found.append(("flop", inst, pin))
            elif is_latch(master) and pin == "D":
                found.append(("latch", inst, pin))
            elif is_repeater(master):
                queue += output_nets(inst)
    return found


def trace_chain(block, start):
    """The elements from a scan_in port to its scan_out port, or an error."""
    elements, net = [], block.findBTerm(start).getNet()
    while True:
        links = next_links(net)
        if len(links) != 1:
            where = elements[-1][1].getName() if elements and elements[-1][0] != "port" else start
            return elements, f"{'breaks' if not links else 'forks'} after {where}"
        kind, target, pin = links[0]
        elements.append(links[0])
        if kind == "port":
            return elements, None
        if any(element[1] is target for element in elements[:-1] if element[0] != "port"):
            return elements, f"loops at {target.getName()}"
        if kind == "macro":
            out = target.findITerm(pin.replace("scan_in", "scan_out"))
            net = out.getNet() if out else None
        else:
            net = output_nets(target)[0] if output_nets(target) else None


def check_chains(block, level, report):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst.getMaster())}
    plain = [name for name, inst in flops.items() if not inst.getMaster().findMTerm("SCD")]
    report.item("scan_flops", not plain, f"{len(plain)} of {len(flops)} flops have no scan twin {plain[:3]}")

    inputs = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda name: int(re.search(r"(\d+)\]?$", name)[1]))
    on_chain, errors, lengths, mixed, ends = {}, [], [], [], []
    clocks = {}
    synchronisers = first_stages(block) if level == "whitener" else set()
    for start in inputs:
        index = int(re.search(r"(\d+)\]?$", start)[1])
        elements, error = trace_chain(block, start)
        if error:
            errors.append(f"{start} {error}")
            continue
        end = elements[-1][1]
        if end != f"scan_out[{index}]" and end != "scan_out":
            errors.append(f"{start} ends at {end}")
        macros = [element for element in elements if element[0] == "macro"]
        if level == "whitener" and index < TILES * TILE_CHAINS:
            tile, chain = divmod(index, TILE_CHAINS)
            if [(element[1].getName().split("/")[0].split(".")[0], element[2]) for element in macros] != [(f"u_tile{tile}", f"scan_in[{chain}]")]:
                errors.append(f"{start} does not pass through u_tile{tile} scan_in[{chain}] alone")
            continue
        if macros:
            errors.append(f"{start} passes through {macros[0][1].getName()}")
        cells = [element for element in elements if element[0] in ("flop", "latch")]
        for element in cells:
            if element[0] == "flop":
                on_chain[element[1].getName()] = on_chain.get(element[1].getName(), 0) + 1
        lengths.append(sum(element[0] == "flop" for element in cells))
        for before, after in zip(cells, cells[1:]):
            if before[0] == after[0] == "flop":
                domains = [clock_root(element[1].findITerm("CLK").getNet(), clocks) for element in (before, after)]
                if domains[0] != domains[1]:
                    mixed.append(f"{before[1].getName()} ({domains[0]}) to {after[1].getName()} ({domains[1]})")
        last = [element for element in cells if element[0] == "flop"]
        if last and last[-1][1].getName() in synchronisers:
            ends.append(f"{start} ends on {last[-1][1].getName()}")

    wanted = TILE_CHAINS if level == "rotation_tile" else TOP_CHAINS
    report.item("chains_traced", not errors, f"{len(inputs)} scan inputs, errors {errors[:4]}")
    report.item("chain_count", len(lengths) == wanted and all(lengths),
                f"{len(lengths)} own chains with flops (wanted {wanted})")
    report.item("chain_length", bool(lengths) and max(lengths) <= CHAIN_FLOPS,
                f"longest {max(lengths, default=0)} flops, shortest {min(lengths, default=0)} (at most {CHAIN_FLOPS})")
    missed = [name for name in flops if on_chain.get(name) != 1]
    report.item("chain_coverage", not missed, f"{len(flops) - len(missed)} of {len(flops)} flops on exactly one chain {missed[:3]}")
    report.item("chain_clocks", not mixed, f"{len(mixed)} clock changes without a lockup latch {mixed[:2]}")
    report.item("chain_ends", not ends, f"chains that end on a synchronizer's first stage {ends[:2]}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--config", help="the level's flow config.mk (default flow/LEVEL/config.mk)")
    args = parser.parse_args(sys.argv[1:])
    report = Report()
    try:
        settings = flow_settings(args.config or f"flow/{args.level}/config.mk", ["MAX_ROUTING_LAYER"])
        if not os.path.isfile(args.database):
            raise RuntimeError(f"there is no database {args.database}")
        database = odb.dbDatabase.create()
        odb.read_db(database, args.database)
        block = database.getChip().getBlock()
        if block.getName() != args.level:
            raise RuntimeError(f"{args.database} holds {block.getName()}, not {args.level}")
        check_outline(block, args.level, report)
        check_pins(block, args.level, report)
        check_layers(block, args.level, settings, report)
        if args.level == "whitener":
            check_macros(block, report)
            check_regions(block, report)
        check_chains(block, args.level, report)
    except Exception as error:
        report.item("run", False, f"the check could not run: {error!r}")
    print(f"check_floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
