#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CLOCK_GATE = os.path.join(ROOT, "scripts", "scan", "sg13g2_slgcp_1.v")


class CheckError(Exception):
    pass


def run(command, log, timeout, what):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{what} failed with status {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top in Icarus.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "whitener.json"))
    parser.add_argument("--bad", choices=["x_register", "skip_cfg_reset"],
                        help="leave one register or the whole cfg domain without reset")
    parser.add_argument("--compile-only", action="store_true")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name = f"four-state{'-bad ' + args.bad if args.bad else ''}"
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
        macro = os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")
        core = os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        with open(args.design) as handle:
            design = json.load(handle)
        files = [os.path.join(ROOT, path) for path in design["files"]]
        for path in files + [macro, core, CLOCK_GATE]:
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")

        # RTL LOWERED FOR ICARUS
        # Icarus 13 rejects constructs of the RTL (default and named assignment
        # patterns, whole unpacked array assignment, enum ternaries, member
        # selects on arrays of structs), so the synthesis front end writes the
        # elaborated design as plain Verilog, with if and case as multiplexers.
        lowered = os.path.join(build, "whitener_lowered.v")
        digest = hashlib.sha256()
        for path in files:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        stamp = lowered + ".sha"
        if not (os.path.exists(lowered) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
            script = (f"read_verilog -DFUNCTIONAL -lib {macro} {CLOCK_GATE}; "
                      f"read_slang {' '.join(files)} --top {design['top']}; "
                      f"hierarchy -top {design['top']}; chformal -remove; techmap t:$bwmux; "
                      f"write_verilog -noattr {lowered}.new")
            run(["yosys", "-q", "-p", script], os.path.join(build, "lower.log"), args.timeout, "yosys read_slang")
            os.replace(lowered + ".new", lowered)
            with open(stamp, "w") as handle:
                handle.write(digest.hexdigest())

        # COMPILE AND RUN
        binary = os.path.join(build, "four_state.vvp")
        sources = [lowered, core, macro, CLOCK_GATE, os.path.join(HERE, "four_state_tb.sv")]
        digest = hashlib.sha256()
        for path in sources:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        stamp = binary + ".sha"
        if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
            run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "four_state_tb"] + sources,
                os.path.join(build, "iverilog.log"), args.timeout, "iverilog")
            with open(stamp, "w") as handle:
                handle.write(digest.hexdigest())
        if args.compile_only:
            print(f"four-state: compiled {binary}")
            return

        log = os.path.join(build, f"{args.bad or 'run'}.log")
        plusargs = [f"+{args.bad}"] if args.bad else []
        run(["vvp", "-n", binary] + plusargs, log, args.timeout, "vvp")

        with open(log) as handle:
            text = handle.read()
        for line in text.splitlines():
            if line.startswith("four-state:"):
                print(line)
        summary = re.search(r"four_state_tb done: (\d+) samples, (\d+) unknown, register read (\w+ ?\w*)", text)
        if not summary:
            raise CheckError(f"the bench did not finish, see {log}")
        samples, unknown, read = int(summary.group(1)), int(summary.group(2)), summary.group(3)
        if unknown:
            raise CheckError(f"{unknown} unknown values on control outputs in {samples} samples")
        if read != "done":
            raise CheckError("the STATUS read did not complete")
        if samples < 2 * 300:
            raise CheckError(f"only {samples} samples")
    except CheckError as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    print(f"{name}: PASS {samples} clk edges after reset with every control output and scan_out known, "
          f"STATUS read with known data")


if __name__ == "__main__":
    main()
