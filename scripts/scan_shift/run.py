#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ROOT / "scripts/scan_shift/scan_shift_tb.sv"
MEMORY_MODELS = [ROOT / "sim/fakeram7_64x256.v", ROOT / "sim/fakeram_32x46.v"]
RING_LEVELS = {"svx_slice"}
MARGIN = 64
LEAD = 256
COMPILE_SECONDS = 3600
RUN_SECONDS = 1800


class NotRun(Exception):
    pass


def read_report(build, level):
    """Return the level's own chains and the chains of its partitions."""
    path = build / level / "reports/scan_chains.txt"
    if not path.is_file():
        raise NotRun(f"missing {path}")
    own = {}
    through = {}
    table = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "scan":
            continue
        if fields[0] == "bit":
            table = fields[1]
            continue
        if table == "clock" and len(fields) == 7 and fields[0].isdigit():
            own[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]), "latches": int(fields[3])}
        elif table == "partition" and len(fields) == 4 and fields[0].isdigit():
            through[int(fields[0])] = {"instance": fields[1], "master": fields[2], "bit": int(fields[3])}
        else:
            raise NotRun(f"cannot read line of {path}: {line}")
    if not own:
        raise NotRun(f"no chains in {path}")
    return own, through


def expected_chains(build, level):
    own, through = read_report(build, level)
    chains = {}
    for bit, chain in own.items():
        chains[bit] = {"flops": chain["flops"], "route": f"{level} chain {bit}"}
    partitions = set()
    for bit, item in through.items():
        inner, _ = read_report(build, item["master"])
        if item["bit"] not in inner:
            raise NotRun(f"{item['master']} has no chain {item['bit']} for bit {bit}")
        chains[bit] = {
            "flops": inner[item["bit"]]["flops"],
            "route": f"{item['instance']} ({item['master']}) chain {item['bit']}",
        }
        partitions.add(item["master"])
    expected_bits = list(range(max(chains) + 1))
    if sorted(chains) != expected_bits:
        raise NotRun(f"{level} reports chains {sorted(chains)}, not 0 to {max(chains)}")
    return chains, sorted(partitions)


# The kit's models have no delays, so a clock tree's buffers order the flops'
# edges only by simulation steps: a flop clocked a few buffers later than the
# flop before it in a chain takes that flop's new output on the same edge
# (the top's netlist of run S11: the ring chain of 186 flops returned after
# 183 cycles, its balance pads putting some flops several buffers behind
# their neighbours). The flops and latches are therefore given a clock to
# output delay of 50 ps, far longer than any number of zero-delay steps and
# far shorter than the shift clock's half period; the clock gates keep none,
# since their outputs are clocks.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)
DELAYED_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")


def delay_sequential_outputs(text):
    """Return the models' text with the flops' and latches' outputs delayed."""
    parts = re.split(r"(?m)^(?=module )", text)
    delayed = 0
    for index, part in enumerate(parts):
        name = re.match(r"module (\w+)", part)
        if name and DELAYED_CELLS.match(name.group(1)):
            part, count = SEQUENTIAL_OUTPUT.subn(r"\1buf #0.05 (\2, ", part)
            if count != 1:
                raise NotRun(f"model {name.group(1)} has {count} output buffers, not one")
            parts[index] = part
            delayed += 1
    return "".join(parts), delayed


def cell_models(work):
    """The kit models the RVT cells alone. The LVT and SLVT cells have the
    same functions and pins, so their models are renamed copies. The flops
    and latches get a clock to output delay (see above)."""
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise NotRun(f"no cell models in {kit}")
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    delayed = 0
    for source in sources + [kit / "empty.v"]:
        text = source.read_text()
        text, count = delay_sequential_outputs(text)
        delayed += count
        for flavour in ("R", "L", "SL"):
            model = folder / f"{source.stem}_{flavour}.v"
            model.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(model)
    if delayed == 0:
        raise NotRun(f"no flop or latch model found to delay in {kit}")
    return models


def netlist_copy(build, level, work, edits):
    source = build / level / "6_final.v"
    if not source.is_file():
        raise NotRun(f"missing {source}")
    if level not in edits:
        return source
    copy = work / "netlists" / f"{level}.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["sed", "-f", edits[level], str(source)], capture_output=True, text=True)
    if result.returncode != 0:
        raise NotRun(f"sed -f {edits[level]} fails on {source}: {result.stderr.strip()}")
    if result.stdout == source.read_text():
        raise NotRun(f"{edits[level]} changes nothing in {source}")
    copy.write_text(result.stdout)
    print(f"edited {source} with {edits[level]}")
    return copy


def run(command, log, seconds, what):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise NotRun(f"{what} ran past {seconds} s (log in {log})")
        except OSError as error:
            raise NotRun(f"{what} cannot start: {error}")
    if result.returncode != 0:
        raise NotRun(f"{what} failed (log in {log})")


def measure(sent, received):
    """Return the delay and inversion under which received repeats sent."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(sent) - MARGIN + 1):
        tail = received[delay:]
        if tail == sent[: len(tail)]:
            return delay, False
        if tail == flipped[: len(tail)]:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="svx_bank, svx_walker or svx_slice")
    parser.add_argument("--build", default="build", help="folder of the levels' netlists and reports")
    parser.add_argument("--work", help="folder for the simulation")
    parser.add_argument("--edit", action="append", default=[], metavar="LEVEL=SED_SCRIPT",
                        help="netlist edit applied to a copy before the run")
    args = parser.parse_args()

    build = Path(args.build)
    work = Path(args.work or build / "scan_shift" / args.level)
    edits = {}
    for edit in args.edit:
        level, _, script = edit.partition("=")
        if not Path(script).is_file():
            print(f"scan shift: not run, missing edit {script}")
            return 1
        edits[level] = script

    try:
        for tool in ("iverilog", "vvp", "sed"):
            if shutil.which(tool) is None:
                raise NotRun(f"{tool} is not on PATH")
        chains, partitions = expected_chains(build, args.level)
        work.mkdir(parents=True, exist_ok=True)
        for name in ("scan_shift.txt", "simulation.log"):
            (work / name).unlink(missing_ok=True)
        netlists = [netlist_copy(build, level, work, edits) for level in [args.level] + partitions]
        for level in edits:
            if level not in [args.level] + partitions:
                raise NotRun(f"edit for {level}, which is not in this run")
        for model in MEMORY_MODELS:
            if not model.is_file():
                raise NotRun(f"missing {model}")
        models = cell_models(work)

        # compile
        # Icarus is used because Verilator updates the kit's flop primitives
        # at once, so that a bit passes several flops of a chain on one edge.
        defines = [f"-DDESIGN={args.level}", f"-DCHAINS={len(chains)}"]
        if args.level in RING_LEVELS:
            defines.append("-DRING_CLOCK")
        image = work / "scan_shift.vvp"
        image.unlink(missing_ok=True)
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), *defines, str(TESTBENCH),
             *map(str, netlists), *map(str, MEMORY_MODELS), *map(str, models)],
            work / "compile.log", COMPILE_SECONDS, "iverilog")

        # shift
        cycles = max(chain["flops"] for chain in chains.values()) + LEAD
        result = work / "scan_shift.txt"
        run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+out={result}"], work / "simulation.log",
            RUN_SECONDS, "the simulation")
        lines = result.read_text().split() if result.is_file() else []
        if len(lines) != 2 * cycles:
            raise NotRun(f"{result} holds {len(lines) // 2} of {cycles} cycles")
    except NotRun as reason:
        print(f"scan shift: not run, {reason}")
        return 1

    # compare
    received = {bit: "".join(line[-1 - bit] for line in lines[0::2]) for bit in chains}
    sent = {bit: "".join(line[-1 - bit] for line in lines[1::2]) for bit in chains}
    passed = 0
    for bit in sorted(chains):
        flops = chains[bit]["flops"]
        delay, inverted = measure(sent[bit], received[bit])
        # Every scan flop drives the chain from QN, so an odd chain inverts.
        expected_inversion = flops % 2 == 1
        if delay is None:
            verdict = f"returns no delayed copy of scan_in[{bit}] in {cycles} cycles"
        else:
            verdict = f"returns scan_in[{bit}] after {delay} cycles, {'inverted' if inverted else 'not inverted'}"
        good = delay == flops and inverted == expected_inversion
        passed += good
        print(f"{'pass' if good else 'FAIL'}  scan_out[{bit}] {verdict} "
              f"(expected {flops}, {'inverted' if expected_inversion else 'not inverted'}, {chains[bit]['route']})")
    failed = len(chains) - passed
    print(f"scan shift: {passed} chains passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
