#!/usr/bin/env python3
"""Core reset cone check"""

# The core reset asserts asynchronously through its synchronizer, so any register that keeps its
# value through a core reset must not take logic from that synchronizer's output: at the edge where
# the reset arrives, such registers could take their old and new values in any mix. The check
# elaborates the RTL in functional mode (scan_mode low), finds the registers that the synchronizer
# reaches through logic alone, and fails on each that holds state through the reset, which is a
# register with a reset of its own that the core reset does not clear. It reads the RTL elaborated
# into one flat module. Registers with no reset at
# all hold data that a cleared valid qualifies, so they are counted and left out, and so are the
# stages of the plain synchronizers that take the core reset on purpose.

import argparse
import json
import os
import subprocess
import sys

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}


def run_yosys(script, log_path):
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"reset cone: elaboration failed, see {log_path}")


def load_module(path, top):
    with open(path) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        raise SystemExit(f"reset cone: {top} missing from {path}")
    return modules[top]


def bits_of(module, name):
    netnames = module["netnames"]
    if name not in netnames:
        raise SystemExit(f"reset cone: net {name} not found")
    return [bit for bit in netnames[name]["bits"] if isinstance(bit, int)]


def reached_flops(module, sources):
    """Registers whose inputs the source bits reach through logic alone, with the ports reached."""
    readers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port))
    reached = {}
    seen = set(sources)
    frontier = list(sources)
    while frontier:
        bit = frontier.pop()
        for name, port in readers.get(bit, []):
            cell = module["cells"][name]
            if cell["type"] in FLOPS:
                if port not in ("CLK", "C"):
                    reached.setdefault(name, set()).add(port)
                continue
            for out_port, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) != "output":
                    continue
                for out_bit in out_bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        frontier.append(out_bit)
    return reached


def constant_next(module, name):
    """True where a register's next state is a constant in this elaboration."""
    cell = module["cells"].get(name)
    if cell is None:
        raise SystemExit(f"reset cone: register {name} lost in elaboration")
    for port in ("D", "AD"):
        if any(isinstance(bit, int) for bit in cell["connections"].get(port, [])):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="the RTL elaborated into one flat module")
    parser.add_argument("--top", default="pollux_pfe")
    parser.add_argument("--macros", nargs="+", required=True,
                        help="behavioural models of the SRAMs, one module a file, read as black boxes")
    parser.add_argument("--synchronizer", default="u_core_reset.stages",
                        help="register of the core reset synchronizer whose output asserts asynchronously")
    parser.add_argument("--resets", nargs="+", required=True,
                        help="every reset synchronizer register of the design, each held at its reset value of 0")
    parser.add_argument("--takers", nargs="*", default=[],
                        help="instances of plain synchronizers that take the core reset as their input")
    parser.add_argument("--work", default="build/reset_cone")
    args = parser.parse_args()

    top = args.top
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Elaborate in functional mode, keeping every register with its reset logic in front of it
    print(f"reset cone: reading {args.flat}")
    black_boxes = " ".join(f"--blackboxed-module {os.path.splitext(os.path.basename(path))[0]}" for path in args.macros)
    base = (f"read_slang {' '.join(args.macros)} {args.flat} --top {top} {black_boxes} --ignore-initial; hierarchy -top {top}; proc; flatten; "
            f"connect -set scan_mode 1'b0; setattr -set keep 1 t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch; "
            f"opt_expr; opt_clean")
    run_yosys(f"{base}; write_json {work}/built.json", f"{work}/built.log")
    built = load_module(f"{work}/built.json", top)
    widths = {name: len(bits_of(built, name)) for name in [args.synchronizer] + args.resets}

    # Hold the core reset, then every reset, and see which registers take a constant
    def held(names, label):
        forces = "; ".join(f"connect -set {name} {widths[name]}'b0" for name in names)
        # Fold constants only: merging or removing registers would hide what the reset does to them
        folds = "; ".join(["opt_expr -full; opt_clean"] * 6)
        run_yosys(f"{base}; {forces}; {folds}; write_json {work}/{label}.json", f"{work}/{label}.log")
        return load_module(f"{work}/{label}.json", top)

    core_held = held([args.synchronizer], "core_reset")
    all_held = held(sorted(set([args.synchronizer] + args.resets)), "all_resets")

    # Find the registers behind the synchronizer and sort them by what a reset does to them
    sources = bits_of(built, args.synchronizer)
    reached = reached_flops(built, sources)
    for name in [name for name in reached if set(built["cells"][name]["connections"].get("Q", [])) & set(sources)]:
        del reached[name]
    if not reached:
        raise SystemExit(f"reset cone: {args.synchronizer} reaches no register")
    takers = {name for name in reached if any(name.replace("$driver$", "").startswith(f"{instance}.")
                                              for instance in args.takers)}
    for instance in args.takers:
        if not any(name.replace("$driver$", "").startswith(f"{instance}.") for name in takers):
            raise SystemExit(f"reset cone: synchronizer {instance} does not take {args.synchronizer}")
    for name in takers:
        del reached[name]
    cleared = {name for name in reached if constant_next(core_held, name)}
    kept = sorted(name for name in reached if name not in cleared and constant_next(all_held, name))
    plain = [name for name in reached if name not in cleared and name not in kept]
    print(f"reset cone: {len(reached)} registers behind {args.synchronizer}, {len(cleared)} cleared by the core "
          f"reset, {len(kept)} reset by another reset only, {len(plain)} without a reset left out, "
          f"{len(takers)} synchronizer stages left out")

    # Report each register that keeps state through the core reset and takes it asynchronously
    for name in sorted(plain):
        print(f"reset cone: left out {name.replace('$driver$', '')}, no reset")
    for name in kept:
        cell = built["cells"][name]
        width = len(cell["connections"].get("Q", []))
        print(f"reset cone: FAIL {name.replace('$driver$', '')} ({width} bits) keeps its value through a core "
              f"reset and takes logic from {args.synchronizer}")
    if kept:
        print(f"RESET CONE FAIL: {len(kept)} registers")
        return 1
    print("RESET CONE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
