#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

# LIMITS
CHAIN_LIMIT = 1000
MARGIN = 64                             # compared bits beyond the longest chain
NOT_LAST = "*u_reset_*stage*0*"
LEVELS = {
    "tile": {"module": "rotation_tile", "chains": 6, "clocks": ["clk"]},
    "top": {"module": "whitener", "chains": 32, "clocks": ["clk", "cfg_clk"]},
}

# Cells the chains may pass through between a Q and the next SCD
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


def fail(level, message):
    print(f"scan-shift {level}: FAIL {message}")
    sys.exit(1)


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in declaration order
        self.direction = {}
        self.ranges = {}                # vector name -> (msb, lsb)
        self.assigns = []
        self.instances = []             # (type, name, {pin: tokens})


def statements(text):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token in ("endmodule", "endprimitive"):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inside = tokens[position + 1:close]
        if len(inside) == 3 and inside[1] == ":":
            return (int(inside[0]), int(inside[2])), close + 1
        return (int(inside[0]), int(inside[0])), close + 1
    return None, position


def read_netlist(path, modules, headers_only=False):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in statements(re.sub(r"`\w+[^\n]*", "", text)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if head in ("endmodule", "endprimitive"):
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            position = 1
            while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            bits, position = parse_range(statement, position)
            for name in statement[position:]:
                if name == ",":
                    continue
                if bits:
                    module.ranges[name] = bits
                if head != "wire":
                    module.direction[name] = head
                    if name not in module.ports:
                        module.ports.append(name)
        elif headers_only:
            continue
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif len(statement) > 2 and statement[2] == "(" and re.match(r"[A-Za-z_]", head):
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 2
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = statement[start + 1:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((head, statement[1], pins))
    return text


# FLAT VIEW
class Design:
    def __init__(self, modules, top, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins      # type -> {pin: direction}
        self.parent = [0, 1]            # nets 0 and 1 are the constants
        self.cells = []                 # (path, type, {pin: net})
        self.ports = {}                 # top port bit -> net
        module = modules[top]
        scope = {}
        for name in module.ports:
            for bit in self.bits_of(module, name):
                scope[bit] = self.new_net()
                self.ports[bit] = scope[bit]
        self.elaborate(module, "", scope)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    @staticmethod
    def bits_of(module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, module, tokens, scope):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = re.match(r"(\d+)'[bBhHdDoO](\S+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(2).replace("_", ""), 16 if "h" in token.lower() else 2)
                nets.extend((value >> index) & 1 for index in range(width - 1, -1, -1))
                position += 1
                continue
            selected, after = parse_range(tokens, position + 1)
            if selected:
                msb, lsb = selected
                step = -1 if msb >= lsb else 1
                names = [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                names = self.bits_of(module, token)
            for name in names:
                if name not in scope:
                    scope[name] = self.new_net()
                nets.append(scope[name])
            position = after
        return nets

    def elaborate(self, module, path, scope):
        for left, right in module.assigns:
            for first, second in zip(self.expression(module, left, scope), self.expression(module, right, scope)):
                self.union(first, second)
        for kind, name, pins in module.instances:
            if kind in self.modules and self.modules[kind].instances:
                child = self.modules[kind]
                inner = {}
                for pin, tokens in pins.items():
                    outer = self.expression(module, tokens, scope)
                    bits = self.bits_of(child, pin)
                    if len(bits) != len(outer):
                        raise CheckError(f"{path}{name}: port {pin} of {kind} has {len(bits)} bits and {len(outer)} connected")
                    inner.update(zip(bits, outer))
                self.elaborate(child, f"{path}{name}/", inner)
            else:
                if kind not in self.cell_pins:
                    raise CheckError(f"no model for cell {kind} ({path}{name})")
                connections = {}
                for pin, tokens in pins.items():
                    nets = self.expression(module, tokens, scope)
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            connections[f"{pin}[{index}]"] = net
                self.cells.append((path + name.lstrip("\\"), kind, connections))

    def connectivity(self):
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        for index, (path, kind, connections) in enumerate(self.cells):
            directions = self.cell_pins[kind]
            for pin, net in connections.items():
                net = self.find(net)
                direction = directions.get(pin.split("[")[0], "output" if pin in OUTPUT_PINS else "input")
                (self.drivers if direction == "output" else self.sinks)[net].append((index, pin))
        for bit, net in self.ports.items():
            self.sinks[self.find(net)].append(("port", bit))


# CHAIN TRACE
def follow(design, net, inversions, seen):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    for sink, pin in design.sinks[design.find(net)]:
        if sink == "port":
            if pin.startswith("scan_out["):
                reached.append(("port", pin, inversions))
            continue
        path, kind, connections = design.cells[sink]
        if pin == "SCD":
            reached.append(("flop", sink, inversions))
        elif pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
            if sink in seen:
                continue
            seen.add(sink)
            output = connections.get("X", connections.get("Y"))
            if output is not None:
                reached.extend(follow(design, output, inversions + bool(INVERTER.match(kind)), seen))
    return reached


def clock_root(design, net, cache):
    net = design.find(net)
    if net in cache:
        return cache[net]
    root = None
    for bit, port in design.ports.items():
        if design.find(port) == net:
            root = bit
    if root is None:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            root = f"{len(drivers)} drivers"
        else:
            path, kind, connections = design.cells[drivers[0][0]]
            if BUFFER.match(kind) or INVERTER.match(kind):
                root = clock_root(design, connections["A"], cache)
            elif CLOCK_GATE.match(kind):
                root = clock_root(design, connections["CLK"], cache)
            else:
                root = f"logic {kind}"
    cache[net] = root
    return root


def trace(design, level):
    design.connectivity()
    scan_flops = {index for index, (path, kind, pins) in enumerate(design.cells) if "SCD" in design.cell_pins[kind]}
    plain_flops = [path for path, kind, pins in design.cells
                   if "CLK" in design.cell_pins[kind] and "SCD" not in design.cell_pins[kind] and not CLOCK_GATE.match(kind)]
    problems = []
    chains = []
    on_chain = {}
    clocks = {}
    for index in range(LEVELS[level]["chains"]):
        name = f"scan_in[{index}]"
        if name not in design.ports:
            raise CheckError(f"the netlist has no port {name}")
        flops = []
        inversions = 0
        reached = follow(design, design.ports[name], 0, set())
        end = None
        while True:
            flop_inputs = [item for item in reached if item[0] == "flop"]
            outputs = [item for item in reached if item[0] == "port"]
            if len(flop_inputs) + len(outputs) != 1:
                where = design.cells[flops[-1]][0] if flops else name
                targets = ", ".join(design.cells[item[1]][0] if item[0] == "flop" else item[1] for item in reached)
                problems.append(f"chain {index} after {where} reaches {len(reached)} scan inputs or outputs ({targets or 'none'})")
                break
            kind, target, inversions = reached[0]
            if kind == "port":
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {index} reaches {design.cells[target][0]}, already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            reached = follow(design, design.cells[target][2]["Q"], inversions, set())
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")

        roots = set()
        for flop in flops:
            roots.add(clock_root(design, design.cells[flop][2]["CLK"], clocks))
        for root in roots - set(LEVELS[level]["clocks"]):
            problems.append(f"chain {index} has a flop clocked from {root}")
        if len(roots) > 1:
            problems.append(f"chain {index} mixes the clocks {', '.join(sorted(roots))}")
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {index} has {len(flops)} flops, more than {CHAIN_LIMIT}")
        if flops and fnmatch.fnmatch(design.cells[flops[-1]][0], NOT_LAST):
            problems.append(f"chain {index} ends on the synchronizer stage {design.cells[flops[-1]][0]}")
        chains.append({
            "index": index,
            "flops": flops,
            "length": len(flops),
            "inversions": inversions,
            "clock": ",".join(sorted(map(str, roots))),
            "first": design.cells[flops[0]][0] if flops else "-",
            "last": design.cells[flops[-1]][0] if flops else "-",
            "complete": end == f"scan_out[{index}]",
        })

    orphans = sorted(design.cells[flop][0] for flop in scan_flops - set(on_chain))
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain, first {', '.join(orphans[:5])}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} sequential cells without scan, first {', '.join(plain_flops[:5])}")
    return chains, problems, len(scan_flops)


# BROKEN COPIES
def break_netlist(text, design, chains, mode, own):
    """Rewrite one instance of the level's own netlist to break a chain."""
    candidates = [chain for chain in chains if chain["flops"] and all("/" not in design.cells[flop][0] for flop in chain["flops"])]
    if len(candidates) < 2:
        raise CheckError("no two chains of this level's own flops to break")
    victim = candidates[0]["flops"][candidates[0]["length"] // 2]
    name = design.cells[victim][0]
    if mode == "link":
        donor = candidates[1]["flops"][candidates[1]["length"] // 2]
        source = own.instance_pin(design.cells[donor][0], "Q")
        pin, value = "SCD", source
    else:
        pin, value = "SCE", "1'b0"
    pattern = re.compile(r"(\s" + re.escape(own.local_name(name)) + r"\s*\((?:[^;])*?\." + pin + r"\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
    if count != 1:
        raise CheckError(f"could not find pin {pin} of {name} to break")
    return broken, f"{pin} of {name} set to {value.strip()}"


class OwnNetlist:
    def __init__(self, module):
        self.module = module
        self.by_name = {name.lstrip("\\"): (name, pins) for kind, name, pins in module.instances}

    def local_name(self, name):
        return self.by_name[name][0] + (" " if self.by_name[name][0].startswith("\\") else "")

    def instance_pin(self, name, pin):
        return " ".join(self.by_name[name][1][pin]) + " "


# SIMULATION
def run(command, log, timeout, what):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{what} failed with status {result.returncode}, see {log}")


# Verilator builds the kit's Verilog models, but its flops built from the
# sequential UDPs never capture, so the cells are modelled from the Liberty.
def cell_models(build, liberty, timeout):
    models = os.path.join(build, "cells.v")
    stamp = models + ".source"
    if not (os.path.exists(models) and os.path.exists(stamp) and open(stamp).read() == liberty):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}.new"],
            os.path.join(build, "cells.log"), timeout, "yosys read_liberty")
        os.replace(models + ".new", models)
        with open(stamp, "w") as handle:
            handle.write(liberty)
    return models


def simulate(level, netlists, chains, build, args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    for path in (liberty, sram):
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
    models = cell_models(build, liberty, args.timeout)

    sources = [models, os.path.join(HERE, "sg13g2_slgcp_1.v")]
    if level == "top":
        sources += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    sources += netlists + [os.path.join(HERE, "scan_tb.sv")]

    # Verilator rebuilds only for new sources
    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    objects = os.path.join(build, "obj")
    stamp = os.path.join(objects, "sources.sha")
    binary = os.path.join(objects, "Vscan_tb")
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
        shutil.rmtree(objects, ignore_errors=True)
        started = time.time()
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
             "-DFUNCTIONAL", f"-DLEVEL_{level.upper()}", "-CFLAGS", "-O1", "--Mdir", objects, "-o", "Vscan_tb"] + sources,
            os.path.join(build, "verilator.log"), args.timeout, "Verilator build")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        print(f"built the model in {time.time() - started:.0f} s")

    # Stimulus, one word of scan_in per shift cycle
    width = LEVELS[level]["chains"]
    cycles = max(chain["length"] for chain in chains) + MARGIN
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(width) for _ in range(cycles)]
    stimulus_file = os.path.join(build, "stimulus.hex")
    response_file = os.path.join(build, "response.hex")
    with open(stimulus_file, "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in stimulus)
    if os.path.exists(response_file):
        os.remove(response_file)
    run([binary, f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}"],
        os.path.join(build, "sim.log"), args.timeout, "shift simulation")

    with open(response_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles + 1 or lines[-1] != "done":
        raise CheckError(f"the simulation wrote {len(lines)} lines for {cycles} cycles")
    response = [int(line, 16) for line in lines[:-1]]

    # Compare every bit after the traced length
    problems = []
    for chain in chains:
        index, length = chain["index"], chain["length"]
        sent = [(word >> index) & 1 for word in stimulus]
        seen = [(word >> index) & 1 for word in response]
        expected = [bit ^ (chain["inversions"] & 1) for bit in sent]
        errors = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        chain["compared"] = cycles - length
        chain["errors"] = len(errors)
        if errors:
            measured = [shift for shift in range(1, cycles - MARGIN // 2) for inverted in (0, 1)
                        if all(seen[cycle] == sent[cycle - shift] ^ inverted for cycle in range(shift, cycles))]
            problems.append(f"chain {index} shows {len(errors)} of {cycles - length} bits wrong, first after "
                            f"{errors[0]} shifts (traced {length} flops, "
                            f"{'scan_out follows scan_in after ' + str(measured[0]) + ' shifts' if measured else 'no shift count fits'})")
    return problems, cycles


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then the netlists of its hard blocks")
    parser.add_argument("--build", required=True)
    parser.add_argument("--break", dest="breakage", choices=["link", "enable"],
                        help="break one chain in a copy of the netlist first")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    level = args.level
    os.makedirs(args.build, exist_ok=True)

    try:
        for path in args.netlists:
            if not os.path.exists(path):
                raise CheckError(f"missing netlist {path}")
        if level == "top" and len(args.netlists) < 2:
            raise CheckError("the top needs the tile's netlist as well")

        # Kit pin directions, from the same models the simulation uses
        pdk = os.environ.get("PDK_ROOT", "")
        liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        if not os.path.exists(liberty):
            raise CheckError(f"missing {liberty} (is PDK_ROOT set?)")
        cells = {}
        read_netlist(cell_models(args.build, liberty, args.timeout), cells, headers_only=True)
        read_netlist(os.path.join(HERE, "sg13g2_slgcp_1.v"), cells, headers_only=True)
        read_netlist(os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
                     cells, headers_only=True)
        cell_pins = {name: module.direction for name, module in cells.items()}

        modules = {}
        texts = [read_netlist(path, modules) for path in args.netlists]
        top = LEVELS[level]["module"]
        if top not in modules:
            raise CheckError(f"{args.netlists[0]} has no module {top}")
        design = Design(modules, top, cell_pins)
        chains, problems, total = trace(design, level)

        netlists = list(args.netlists)
        if args.breakage:
            if problems:
                raise CheckError("the netlist fails before it is broken: " + "; ".join(problems))
            broken, change = break_netlist(texts[0], design, chains, args.breakage, OwnNetlist(modules[top]))
            netlists[0] = os.path.join(args.build, f"broken_{args.breakage}.v")
            with open(netlists[0], "w") as handle:
                handle.write(broken)
            print(f"broken copy {netlists[0]}: {change}")
            modules = {}
            for path in netlists:
                read_netlist(path, modules)
            design = Design(modules, top, cell_pins)
            chains, problems, total = trace(design, level)

        print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inv':>4}  first / last")
        for chain in chains:
            print(f"{chain['index']:5d} {chain['clock']:>8} {chain['length']:6d} {chain['inversions']:4d}  "
                  f"{chain['first']} / {chain['last']}")
        lengths = [chain["length"] for chain in chains]
        print(f"{len(chains)} chains, {sum(lengths)} of {total} scan flops, {min(lengths)} to {max(lengths)} a chain")
        if problems:
            for problem in problems:
                print(f"trace: {problem}")
            raise CheckError(f"{len(problems)} trace problems, simulation not run")
        if args.trace_only:
            print(f"scan-shift {level}: PASS trace of {len(chains)} chains (no simulation)")
            return

        problems, cycles = simulate(level, netlists, chains, args.build, args)
        for problem in problems:
            print(f"shift: {problem}")
        if problems:
            raise CheckError(f"{len(problems)} of {len(chains)} chains shift wrongly")
    except CheckError as error:
        fail(level, str(error))
    print(f"scan-shift {level}: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{cycles} shift cycles, every bit after the traced length as sent")


if __name__ == "__main__":
    main()
