import argparse
import math
import os
import re
import sys
from collections import Counter

import odb

FLOP = re.compile(r"sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_PINS = ("CLK", "GATE")
UNANNOTATED_LIMIT = 0.01
HOLDING = 0.9
PERIOD_TOLERANCE = 0.01
LINE = re.compile(r'set "((?:[^"\\]|\\.)*)" \{(\S+) (\S+)\}')
KEY = re.compile(r"::so::activity\((.+)\)")
ANNOTATE = "foreach {objects setter} "


class ActivityError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def need(path):
    if not os.path.isfile(path):
        raise ActivityError(f"{path} is missing")
    return path


# ACTIVITY
# Keys are sign-off's pin names (INSTANCE.PIN) and port bits, with the
# escapes dropped and '.' between levels. The file ends with the loop that
# annotates a timing session, so a file without it was cut short.
def read_activity(path):
    rates = {}
    with open(need(path)) as text:
        for number, line in enumerate(text, start=1):
            if line.startswith(ANNOTATE):
                break
            match = LINE.fullmatch(line.rstrip("\n"))
            key = KEY.fullmatch(re.sub(r"\\(.)", r"\1", match[1])) if match else None
            try:
                if not key:
                    raise ValueError
                rate, duty = float(match[2]), float(match[3])
                if not math.isfinite(rate) or rate < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except ValueError:
                raise ActivityError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if key[1] in rates:
                raise ActivityError(f"{path}:{number}: {key[1]} is annotated twice")
            rates[key[1]] = rate
        else:
            raise ActivityError(f"{path} ends before its annotation loop, so it is cut short")
    if not rates:
        raise ActivityError(f"{path} annotates nothing")
    return rates


# CLOCK GATING
# A flop is gated when a clock gate drives its clock pin, directly or through
# buffers and inverters of the tree. Any other end stops the report.
def clock_source(iterm):
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if net.getSigType() != "CLOCK":
            return "signal net", net.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            ports = [port.getName() for port in net.getBTerms() if port.getIoType() in ("INPUT", "INOUT")]
            return ("port", ports[0]) if len(ports) == 1 else ("undriven net", net.getName())
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            return "gate", inst.getName()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if not TREE_CELL.match(master) or len(inputs) != 1:
            return "cell", f"{inst.getName()} ({master})"
        net = inputs[0].getNet()
    return "open", iterm.getInst().getName()


# UNITS
# As in power_units.py: the first level of the name when it is a module
# instance or generate block (u_*, g_*), its index dropped. Registers of the
# level's own RTL module have no such prefix.
def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if re.match(r"[ug]_", head) and head != name:
        return re.sub(r"\[\d+\]$", "", head)
    return "(level top)"


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, need(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ActivityError(f"{path} holds no block")
    return chip.getBlock()


def first_load_key(net, driver, rates):
    for term in net.getITerms():
        if term != driver and term.isInputSignal():
            key = f"{plain(term.getInst().getName())}.{term.getMTerm().getName()}"
            if key in rates:
                return key
    for port in net.getBTerms():
        if plain(port.getName()) in rates:
            return plain(port.getName())
    return None


def analyse(block, rates, clock, period_ns):
    flops, skipped, blocks, gate_count = [], Counter(), Counter(), 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        gate_count += CLOCK_GATE.match(name) is not None
        if master.isBlock():
            blocks[name] += 1
        if not FLOP.match(name):
            continue
        pin = next((pin for pin in CLOCK_PINS if master.findMTerm(pin) and master.findMTerm(pin).getIoType() == "INPUT"), None)
        # sg13g2_dlygate* matches the name pattern, and has no clock pin.
        if pin is None:
            skipped[name] += 1
            continue
        if master.findMTerm("Q") is None:
            raise ActivityError(f"{inst.getName()} ({name}) has no Q pin")
        flops.append((inst, pin))
    if not flops:
        raise ActivityError(f"no flops found in block {block.getName()}")

    entries, odd_ends, masters = [], [], Counter()
    checked, mismatched = 0, []
    for inst, pin in flops:
        name = plain(inst.getName())
        masters[inst.getMaster().getName()] += 1
        kind, end = clock_source(inst.findITerm(pin))
        if kind not in ("gate", "port"):
            odd_ends.append(f"{name} ends at a {kind} {end}")
            continue
        q_key = f"{name}.Q"
        rate = rates.get(q_key)

        # Every load of the Q net must read the same activity as the Q pin.
        q_term = inst.findITerm("Q")
        net = q_term.getNet()
        load_key = first_load_key(net, q_term, rates) if net is not None and rate is not None else None
        if load_key is not None:
            checked += 1
            if rates[load_key] != rate:
                mismatched.append(f"{q_key} {rate:g}, {load_key} {rates[load_key]:g}")
        entries.append({"unit": unit_of(name), "name": name, "gated": kind == "gate", "port": end, "rate": rate})
    if odd_ends:
        raise ActivityError(f"{len(odd_ends)} flops have a clock that is neither gated nor from a port, first {odd_ends[0]}")
    if mismatched:
        raise ActivityError(f"{len(mismatched)} Q pins disagree with a load of their net, first {mismatched[0]}")

    # CLOCK PERIODS
    # A clock port toggles twice a cycle. The given period must agree with
    # the activity of its port, and other clocks take the period they ran at.
    periods = {}
    for port in sorted({entry["port"] for entry in entries if not entry["gated"]} | {clock}):
        rate = rates.get(plain(port), 0.0)
        if rate <= 0:
            raise ActivityError(f"clock port {port} has no activity")
        periods[port] = 2e9 / rate
    if abs(periods[clock] - period_ns) > PERIOD_TOLERANCE * period_ns:
        raise ActivityError(f"{clock} runs at {periods[clock]:.4f} ns in the activity file, not {period_ns} ns")
    measured = dict(periods)
    periods[clock] = period_ns

    unannotated = [entry["name"] for entry in entries if entry["rate"] is None]
    if len(unannotated) > UNANNOTATED_LIMIT * len(entries):
        raise ActivityError(f"{len(unannotated)} of {len(entries)} flops have no activity on Q "
                            f"(limit {UNANNOTATED_LIMIT:.0%}), first {unannotated[0]}")

    # HOLD SHARE
    # One change of Q is one toggle, and Q changes at most once a cycle of
    # its own clock. More than that means the period or the file is wrong.
    for entry in entries:
        if entry["gated"] or entry["rate"] is None:
            continue
        changes = entry["rate"] * periods[entry["port"]] * 1e-9
        if changes > 1.001:
            raise ActivityError(f"{entry['name']}.Q changes {changes:.3f} times a cycle of {entry['port']}")
        entry["hold"] = 1.0 - min(changes, 1.0)

    return {
        "entries": entries, "masters": masters, "skipped": skipped, "blocks": blocks, "gates": gate_count,
        "periods": periods, "measured": measured, "unannotated": unannotated,
        "checked": checked,
    }


# REPORT
def summary(entries):
    ungated = [entry for entry in entries if not entry["gated"]]
    holds = [entry["hold"] for entry in ungated if "hold" in entry]
    return {
        "flops": len(entries),
        "gated": len(entries) - len(ungated),
        "ungated": len(ungated),
        "unannotated": sum(entry["rate"] is None for entry in entries),
        "hold": sum(holds) / len(holds) if holds else None,
        "holding": sum(hold >= HOLDING for hold in holds),
    }


def row(name, figures):
    share = 100.0 * figures["gated"] / figures["flops"]
    hold = f"{100.0 * figures['hold']:9.1f}%" if figures["hold"] is not None else f"{'-':>10}"
    return (f"{name:<20} {figures['flops']:>6} {figures['gated']:>6} {share:>7.1f}% {figures['ungated']:>8} "
            f"{hold} {figures['holding']:>8} {figures['unannotated']:>11}")


def report(level, odb_path, activity_path, clock, result):
    entries = result["entries"]
    units = {}
    for entry in entries:
        units.setdefault(entry["unit"], []).append(entry)
    lines = [level.upper(),
             f"Database {odb_path}, activity {activity_path}.",
             f"Flops: {', '.join(f'{name} {count}' for name, count in sorted(result['masters'].items()))}. "
             f"Clock gates: {result['gates']}."]
    if result["skipped"]:
        lines.append("Cells that match the flop names but have no clock pin, not counted: "
                     + ", ".join(f"{name} {count}" for name, count in sorted(result["skipped"].items())) + ".")
    if result["blocks"]:
        lines.append("Macros and hardened blocks, whose flops are not in this database: "
                     + ", ".join(f"{name} {count}" for name, count in sorted(result["blocks"].items())) + ".")
    clocks = []
    for port, period in result["periods"].items():
        origin = f"given, {result['measured'][port]:.3f} ns in the file" if port == clock else "from the file"
        ungated = sum(1 for entry in entries if not entry["gated"] and entry["port"] == port)
        clocks.append(f"{port} {period:.3f} ns ({origin}) for {ungated} ungated flops")
    lines.append("Clock periods: " + ", ".join(clocks) + ".")
    lines.append("The hold share of a flop is the share of its own clock's cycles in which Q does not change, "
                 "1 - toggles a cycle. The hold 90% column counts the ungated flops that hold in at least 90% of them.")
    lines.append(f"Flops whose Q has no activity line: {len(result['unannotated'])}"
                 + (f" ({', '.join(result['unannotated'][:5])})" if result["unannotated"] else "")
                 + f". Q pins whose activity agrees with a load of their net: {result['checked']}.")
    lines.append("")
    lines.append(f"{'unit':<20} {'flops':>6} {'gated':>6} {'share':>8} {'ungated':>8} {'hold mean':>10} "
                 f"{'hold 90%':>8} {'unannotated':>11}")
    order = sorted(units, key=lambda unit: (-summary(units[unit])["ungated"], unit))
    for unit in order:
        lines.append(row(unit, summary(units[unit])))
    lines.append(row("all", summary(entries)))
    lines.append("")
    return "\n".join(lines)


def fail(message):
    print(f"register activity: FAIL {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD prints a traceback for SystemExit, so the status is set directly.
    os._exit(1)


def main():
    parser = argparse.ArgumentParser(description="Clock gating and hold share of each unit's flops under the workload.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl of the level")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()

    try:
        if not args.period_ns > 0:
            raise ActivityError(f"--period-ns {args.period_ns} is not a period")
        rates = read_activity(args.activity)
        block = load_block(args.odb)
        result = analyse(block, rates, args.clock, args.period_ns)
        text = report(args.level, args.odb, args.activity, args.clock, result)
    except (ActivityError, OSError) as error:
        fail(error)

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as output:
            output.write(f"{text}\n")
    print(text)


main()
