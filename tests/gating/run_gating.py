#!/usr/bin/env python3
"""Clock gates of bch_decoder against the work of their units, in Verilator."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GROUP_LINES = 4166
KINDS = ("idle", "work", "test_en", "unseen")

# Exit status: 0 pass, 1 a check failed, 2 the run could not be made
PASSED, FAILED, BROKEN = 0, 1, 2

GATE_LINE = re.compile(r"^gate ([\w.]+): work (\d+), idle (\d+), reset (\d+), shift (\d+) cycles; "
                       r"clock in idle (\d+), stopped in work (\d+), test_en wrong (\d+)$")
ERROR_LINE = re.compile(r"^ERROR ([\w.]+):? (\w+)")
SIM_LINES = (
    GATE_LINE,
    re.compile(r"^ERROR [\w.]+ (idle|work|test_en|unseen): .+$"),
    re.compile(r"^ERROR data: .+$"),
    re.compile(r"^checked \d+ core cycles, \d+ gates, \d+ gate cycles, \d+ groups, \d+ errors$"),
    re.compile(r"^GATING (PASS|FAIL)$"),
    # Verilator's own lines at $finish
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: Verilator .+$"),
    re.compile(r"^- Verilator: .+$"),
)


def stop(code, message):
    print(f"gating: {message}")
    sys.exit(code)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        stop(BROKEN, f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(BROKEN, f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


# The design's files in elaboration order, from a scratch copy of rtl/ when a patch is given
def design_files(build, patch):
    rtl = ROOT / "rtl"
    if patch:
        if not patch.is_file():
            stop(BROKEN, f"no patch {patch}")
        copy = build / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        with patch.open() as stream:
            result = subprocess.run(["patch", "-p0", "-d", str(build), "--no-backup-if-mismatch", "-s"],
                                    stdin=stream, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            stop(BROKEN, f"{patch} does not apply to a copy of rtl/: {result.stdout.strip()}")
        print(f"gating: {copy} changed by {patch.relative_to(ROOT)}")
        rtl = copy

    listed = json.loads((ROOT / "design.json").read_text())["files"]
    files = [rtl / Path(name).relative_to("rtl") for name in listed]
    files += sorted((rtl / "macros").glob("*.sv"))
    files.append(ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv")
    for path in files:
        if not path.is_file():
            stop(BROKEN, f"no design file {path}")
    return files


def clock_gates(files, build):
    listing = build / "gates.txt"
    listing.unlink(missing_ok=True)
    script = (f"read_slang --top bch_decoder {' '.join(str(path) for path in files)}; "
              f"tee -q -o {listing} select -list w:*.GCLK")
    result = run(["yosys", "-q", "-p", script], build / "yosys.log", 300)
    if result.returncode != 0 or not listing.is_file():
        stop(BROKEN, f"yosys could not list the clock gates, see {build / 'yosys.log'}")
    gates = set()
    for line in listing.read_text().splitlines():
        match = re.fullmatch(r"bch_decoder/([\w.]+)\.u_icg\.GCLK", line.strip())
        if not match:
            stop(BROKEN, f"unparsed clock-gate line: {line}")
        gates.add(match.group(1))
    if not gates:
        stop(BROKEN, "no clock gate found in the design")
    return gates


def case_blocks(names, build):
    blocks = []
    for name in names:
        path = ROOT / "tests/cases" / f"{name}.hex"
        if not path.is_file():
            stop(BROKEN, f"no case file {path}")
        lines = path.read_text().splitlines()
        if not lines or len(lines) % GROUP_LINES or not all(re.fullmatch(r"[0-9a-fA-F]{4}", line) for line in lines):
            stop(BROKEN, f"{path} is not whole blocks of {GROUP_LINES} four-digit hex lines")
        blocks += lines
    cases = build / "cases.hex"
    cases.write_text("\n".join(blocks) + "\n")
    return cases, len(blocks) // GROUP_LINES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/gating")
    parser.add_argument("--cases", nargs="+", default=["clean", "single24"],
                        help="case files under tests/cases, sent in this order")
    parser.add_argument("--patch", type=Path, help="unified diff applied to a scratch copy of rtl/")
    parser.add_argument("--expect-fail", metavar="GATE:KIND",
                        help="pass only if the check fails on this gate with this kind of error, and on no other")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    expected = None
    if args.expect_fail:
        expected = tuple(args.expect_fail.rsplit(":", 1))
        if len(expected) != 2 or expected[1] not in KINDS:
            stop(BROKEN, f"--expect-fail takes GATE:KIND with KIND one of {', '.join(KINDS)}")

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    files = design_files(build, args.patch.resolve() if args.patch else None)
    gates = clock_gates(files, build)
    print(f"gating: {len(gates)} clock gates in the design")
    cases, groups = case_blocks(args.cases, build)
    print(f"gating: {groups} groups from {', '.join(args.cases)}")

    # Optimization is off in the C++ compile, which halves the build and costs two seconds
    # of simulation.
    image = build / "obj/Vtb_gating"
    image.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "--timescale", "1ps/1ps",
               "--top-module", "tb_gating", "-Mdir", str(build / "obj"), "-o", "Vtb_gating",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in files] + [str(ROOT / "tests/gating/tb_gating.sv")]
    result = run(command, build / "build.log", args.timeout)
    if result.returncode != 0 or not image.is_file():
        stop(BROKEN, f"verilator failed, see {build / 'build.log'}")

    # simulate
    result = run([str(image), f"+case={cases}", f"+groups={groups}"], build / "sim.log", args.timeout)
    verdict = None
    seen = set()
    misses = {}
    errors = []
    for line in result.stdout.splitlines():
        if not any(pattern.match(line) for pattern in SIM_LINES):
            stop(BROKEN, f"unparsed simulator line: {line}")
        if not line.startswith("- "):
            print(line)
        match = GATE_LINE.match(line)
        if match:
            seen.add(match.group(1))
            misses[match.group(1)] = dict(zip(("idle", "work", "test_en"), map(int, match.group(6, 7, 8))))
        match = ERROR_LINE.match(line)
        if match:
            errors.append((match.group(1), match.group(2)))
        if line.startswith("GATING "):
            verdict = line.split()[1]
    if result.returncode != 0 or verdict is None:
        stop(BROKEN, f"the simulation did not finish (status {result.returncode}), see {build / 'sim.log'}")

    # every gate of the design watched by the bench
    for gate in sorted(gates - seen):
        print(f"ERROR {gate} unseen: a clock gate of the design that the bench does not watch")
        errors.append((gate, "unseen"))
    for gate in sorted(seen - gates):
        print(f"ERROR {gate} unseen: watched by the bench but not a clock gate of the design")
        errors.append((gate, "unseen"))
    failed = verdict != "PASS" or bool(errors)

    if expected:
        others = sorted({f"{gate} {kind}" for gate, kind in errors if gate != expected[0]})
        if not failed:
            stop(FAILED, f"passed, but {expected[0]} must fail with {expected[1]} errors")
        if expected not in errors:
            stop(FAILED, f"failed without a {expected[1]} error of {expected[0]}")
        if others:
            stop(FAILED, f"failed on other gates or checks too: {', '.join(others)}")
        count = misses.get(expected[0], {}).get(expected[1], "unknown")
        stop(PASSED, f"failed on {expected[0]} with {count} cycles of {expected[1]} errors, as it must")
    if failed:
        stop(FAILED, "FAIL")
    stop(PASSED, "PASS")


if __name__ == "__main__":
    main()
