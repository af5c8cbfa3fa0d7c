#!/usr/bin/env python3
"""Standard-cell power of the slice when idle, against its power under sustained load."""

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ("svx_bank", "svx_walker", "svx_slice")
KIT_MODELS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SCOPE = "svx_idle_power_bench/bench/dut"
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


class Failure(Exception):
    pass


def run(command, log, timeout, **options):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=PROJECT, **options).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")


def cell_models(out):
    """The kit ships RVT models alone, so each is copied under the LVT and SLVT names. The primitives
    stay in the RVT copy, which is read first. The ICG comes from the project's own model. Only the
    cells' ports are traced, since millions of inner nets make the build too slow."""
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = []
    for group in KIT_MODELS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise Failure(f"no single kit model for {group} in {folder}")
        text = found[0].read_text()
        text = re.sub(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule\n", "", text, flags=re.S | re.M)
        for flavour in FLAVOURS:
            copy = re.sub(r"^(module \w+.*?^\s*(?:input|output)\b[^\n]*\n)(?!\s*(?:input|output)\b)",
                          r"\1/*verilator tracing_off*/\n", text, flags=re.S | re.M)
            copy = re.sub(r"^endmodule\n", "endmodule\n/*verilator tracing_on*/\n", copy, flags=re.M)
            if flavour != "R":
                copy = re.sub(r"^primitive\b.*?^endprimitive\n", "", copy, flags=re.S | re.M)
                copy = re.sub(r"^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", copy, flags=re.M)
            path = out / f"{group}_{flavour}.v"
            path.write_text(copy)
            files.append(path)
    return sorted(files, key=lambda path: path.stem.split("_")[1] != "R")


def own_cell_models(out):
    """The project's ICG model, copied under every flavour's name, since the routed repairs may swap
    a clock gate to another threshold."""
    text = (PROJECT / "sim/asap7_cells.v").read_text()
    if not re.search(r"^module ICGx1_ASAP7_75t_R\b", text, flags=re.M):
        raise Failure("no ICGx1_ASAP7_75t_R in sim/asap7_cells.v")
    paths = []
    for flavour in FLAVOURS:
        path = out / f"own_cells_{flavour}.v"
        path.write_text(re.sub(r"^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, flags=re.M))
        paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


def physical_cells(netlists, known, out):
    """Taps and fillers have no model; they get empty modules. Any other unknown master fails."""
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist.read_text(), flags=re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    unknown = sorted(used - known)
    missing = [name for name in unknown if not PHYSICAL.match(name)]
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:5])}")
    path = out / "physical.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in unknown))
    return path


def figures(log):
    text = Path(log).read_text()
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, flags=re.M)}


def bench_passed(log):
    lines = [line for line in Path(log).read_text().splitlines() if not line.startswith("- ")]
    text = "\n".join(lines)
    return bool(lines) and lines[-1] == "BENCH PASS" and not re.search(r"BENCH FAIL|%Error|Assertion failed", text)


def power(signoff, out, name, activity, scope, threads):
    report = out / f"{name}.rpt"
    log = out / f"{name}.power.log"
    environment = dict(os.environ, SIGNOFF_DIR=str(signoff), CORNER="typical", MODE="func",
                       ACTIVITY=str(activity), SCOPE=scope, REPORT=str(report))
    status = run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/idle_power.tcl"],
                 log, 1800, env=environment)
    last = Path(log).read_text().rstrip().splitlines()[-1:]
    if status != 0 or last != ["idle_power power: pass"]:
        raise Failure(f"{name} power session: {last[0] if last else 'no output'} (see {log})")
    found = {}
    for key, value in re.findall(r"^POWER (\w+) (\S+)$", report.read_text(), flags=re.M):
        found[key] = float(value)
    for key in ("total_w", "macro_w", "pad_w", "annotated_pct"):
        if key not in found:
            raise Failure(f"{name} power report has no {key}")
    return found


def window_activity(start, end, out, duration):
    """The slice's activity between two dumps of the same run, both from time 0, as one SAIF file.
    The dumps list the same nets in the same order, so they are read side by side."""
    scope = SCOPE.split("/")
    path = []
    kinds = []
    spans = []
    written = 0
    with open(start) as first, open(end) as second, open(out, "w") as window:
        window.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
                     f"(DURATION {duration})\n")
        for number, (early, late) in enumerate(itertools.zip_longest(first, second), 1):
            if early is None or late is None:
                raise Failure(f"the dumps of {out.name} differ in length")
            text = late.strip()
            net = SAIF_NET.match(late)
            if not net and text != early.strip() and not text.startswith("(DURATION"):
                raise Failure(f"line {number} of the dumps of {out.name} differs: {text[:60]!r}")
            # OpenSTA can't read the names that Verilator gives primitives inside the cells
            inside = path[:len(scope)] == scope and not any(part.startswith("$") for part in path)
            if text.startswith("(DURATION"):
                spans.append(int(re.sub(r"\D", "", text)) - int(re.sub(r"\D", "", early)))
            elif text.startswith("(INSTANCE "):
                path.append(text.split(" ", 1)[1])
                kinds.append("instance")
                if scope[:len(path)] == path[:len(scope)] and not any(part.startswith("$") for part in path):
                    window.write(late)
            elif text == "(NET":
                kinds.append("net")
                if inside:
                    window.write(late)
            elif text == ")" and kinds:
                if inside or (kinds[-1] == "instance" and scope[:len(path)] == path):
                    window.write(late)
                if kinds.pop() == "instance":
                    path.pop()
            elif net and inside:
                before = SAIF_NET.match(early)
                if not before or before[1] != net[1]:
                    raise Failure(f"line {number} of the dumps of {out.name} names another net")
                low, high, toggles = (int(net[index]) - int(before[index]) for index in (2, 3, 4))
                if min(low, high, toggles) < 0 or low + high != duration:
                    raise Failure(f"line {number} of the dumps of {out.name} does not add up")
                indent = late[:len(late) - len(late.lstrip())]
                window.write(f"{indent}({net[1]} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                written += 1
        window.write(")\n")
    if spans != [duration]:
        raise Failure(f"the dumps of {out.name} are not {duration} ps apart")
    if written == 0:
        raise Failure(f"no net of {SCOPE} in the dumps of {out.name}")


def simulate(arguments, netlists, out, given):
    """The workload on the final netlists: the windows from a first run, and the activity of each
    window not given from a run of its own."""
    design = json.loads((PROJECT / "design.json").read_text())
    bench = [PROJECT / name for name in design["bench"]["files"]]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    models = out / "models"
    models.mkdir(exist_ok=True)
    cells = cell_models(models)
    memories = sorted(PROJECT.glob("sim/fakeram*.v"))
    own_cells = own_cell_models(models)
    physical = physical_cells(netlists, defined_modules(cells + memories + own_cells + netlists), models)
    build = out / "obj"
    # Most instances of a synthesised netlist start with an underscore, which Verilator leaves out
    # of the dump unless told. The compiler's lighter optimisation halves the build, whose longest
    # file is one large function.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "svx_idle_power_bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-j", str(arguments.threads),
               "-Mdir", str(build), *map(str, cells + [physical] + own_cells + memories + netlists + bench),
               str(PROJECT / "scripts/idle_power_bench.sv")]
    if run(command, out / "build.log", 1200) != 0:
        raise Failure(f"verilator failed, see {out / 'build.log'}")
    binary = str(build / "Vsvx_idle_power_bench")

    # The kit's flops hold QN, so an all-ones start leaves every register at 0 as in the RTL
    # simulation. Registers that are never reset would otherwise hold 1 and trip the bench.
    plusargs = ["+test=workload", f"+period_ns={period}", "+verilator+rand+reset+1", *arguments.plusargs.split()]

    # The first run gives the windows. Every window edge then gets a run of its own, which repeats
    # the first up to that edge with its activity dumped.
    run([binary, *plusargs], out / "workload.log", 900)
    if not bench_passed(out / "workload.log"):
        raise Failure(f"the workload run on the final netlists did not pass, see {out / 'workload.log'}")
    found = figures(out / "workload.log")
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in found or end not in found:
            raise Failure(f"the bench printed no {start} or {end}")
        if found[end] <= found[start]:
            raise Failure(f"the {name} window is empty ({found[start]:g} to {found[end]:g} ns)")
        windows[name] = (found[start], found[end])
        print(f"window {name} {found[start]:g} to {found[end]:g} ns")

    def dump(edge):
        log = out / f"{edge}.sim.log"
        run([binary, *plusargs, f"+dump_to_ns={found[edge]:g}", f"+dump_file={out / edge}.saif"], log, 900)
        if not re.search(rf"^DUMP {found[edge]:.3f}$", log.read_text(), flags=re.M):
            raise Failure(f"the run to {edge} did not end there, see {log}")
        for key, value in figures(log).items():
            if found.get(key) != value:
                raise Failure(f"the run to {edge} differs from the first in {key}")

    edges = [edge for name in windows if name not in given for edge in WINDOWS[name]]
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        list(pool.map(dump, edges))
    for name in windows:
        if name not in given:
            start, end = WINDOWS[name]
            window_activity(out / f"{start}.saif", out / f"{end}.saif", out / f"{name}.saif",
                            round(1000 * (found[end] - found[start])))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--out", default="build/measure_work/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--annotated-pct", type=float, default=90.0)
    parser.add_argument("--plusargs", default="", help="more plusargs for every run of the bench")
    parser.add_argument("--activity", action="append", default=[], metavar="WINDOW=FILE",
                        help="a window's activity from this file, not from the bench")
    arguments = parser.parse_args()
    given = dict(entry.split("=", 1) for entry in arguments.activity)
    if set(given) - set(WINDOWS):
        raise Failure(f"no window {', '.join(set(given) - set(WINDOWS))}")
    signoff = Path(arguments.signoff).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlists = [signoff / level / "layout/final.v" for level in LEVELS]
    # The sign-off names the typical corner's parasitics TT.
    parasitics = [signoff / level / "parasitics/TT.spef" for level in LEVELS]
    for path in netlists + parasitics:
        if not path.is_file():
            raise Failure(f"missing {path}")

    windows = {name: ("-", "-") for name in WINDOWS}
    activity = {name: Path(given[name]).resolve() if name in given else out / f"{name}.saif" for name in WINDOWS}
    if set(given) != set(WINDOWS):
        windows = simulate(arguments, netlists, out, given)

    # power of each window at the typical corner
    threads = max(1, arguments.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        results = dict(zip(windows, pool.map(lambda name: power(signoff, out, name, activity[name], SCOPE, threads), windows)))

    print(f"{'window':<6} {'from ns':>8} {'to ns':>8} {'total mW':>9} {'macros mW':>9} {'cells mW':>9} {'annotated':>9}")
    cells_mw = {}
    for name, result in results.items():
        cells_mw[name] = 1e3 * (result["total_w"] - result["macro_w"] - result["pad_w"])
        print(f"{name:<6} {windows[name][0]:>8} {windows[name][1]:>8} {1e3 * result['total_w']:9.3f} "
              f"{1e3 * result['macro_w']:9.3f} {cells_mw[name]:9.3f} {result['annotated_pct']:8.1f}%")
    faults = [f"{name} activity annotates {result['annotated_pct']:.1f}% of pins, under {arguments.annotated_pct:g}%"
              for name, result in results.items() if result["annotated_pct"] < arguments.annotated_pct]
    if cells_mw["load"] <= 0:
        raise Failure("no standard-cell power under load")
    ratio = 100 * cells_mw["idle"] / cells_mw["load"]
    print(f"idle over load {ratio:.2f}% (limit {arguments.limit_pct:g}%)")
    if ratio > arguments.limit_pct:
        faults.append(f"idle power {ratio:.2f}% of load, over {arguments.limit_pct:g}%")
    if faults:
        raise Failure("; ".join(faults))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"idle_power: FAIL ({error})")
        sys.exit(1)
    print("idle_power: pass")
