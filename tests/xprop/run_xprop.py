#!/usr/bin/env python3
"""Four-state Icarus run of bch_decoder from power-on X through resets and clean groups."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GROUP_LINES = 4166

# Exit status: 0 pass, 1 a check failed, 2 the run could not be made
PASSED, FAILED, BROKEN = 0, 1, 2

# Icarus prints this for a bit select inside always_comb and makes the process sensitive to
# the whole vector, which costs only speed.
KNOWN_COMPILER_NOTE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")
# The RTL's immediate assertions, which Icarus evaluates like any other statement
KNOWN_COMPILER_WARNING = re.compile(r"warning: System task \(\$error\) cannot be synthesized")

SIM_LINES = (
    re.compile(r"^ERROR[: ]"),
    re.compile(r"^checked \d+ core cycles, \d+ channel cycles, \d+ core cycles in reset, \d+ gated clocks, "
               r"\d+ beats, \d+ records$"),
    re.compile(r"^unknown values \d+, gates shut in reset \d+, data errors \d+$"),
    re.compile(r"^[\w ,-]+: \d+ of \d+ clock gates off:[\w. \[\]]*$"),
    re.compile(r"^XPROP (PASS|FAIL)$"),
    re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$"),
)


def stop(code, message):
    print(f"xprop: {message}")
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


def sources(patches, build):
    files = [ROOT / "rtl/bch_pkg.sv"]
    files += sorted(path for path in (ROOT / "rtl").glob("*.sv") if path.name != "bch_pkg.sv")
    files += sorted((ROOT / "rtl/macros").glob("*.sv"))
    files.append(ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv")

    # A patch is applied to a copy of the design file that its +++ line names.
    for patch in patches:
        if not patch.is_file():
            stop(BROKEN, f"no patch {patch}")
        targets = re.findall(r"^\+\+\+ (\S+)", patch.read_text(), re.MULTILINE)
        if len(targets) != 1 or ROOT / targets[0] not in files:
            stop(BROKEN, f"{patch} must change exactly one design file")
        original = ROOT / targets[0]
        copy = build / "patched" / original.name
        copy.parent.mkdir(exist_ok=True)
        shutil.copyfile(original, copy)
        with patch.open() as stream:
            result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", str(copy)], stdin=stream,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            stop(BROKEN, f"{patch} does not apply to {targets[0]}: {result.stdout.strip()}")
        files[files.index(original)] = copy
        print(f"xprop: {targets[0]} changed by {patch.relative_to(ROOT)}")
    return files


def gate_clocks(files, build):
    listing = build / "gate_clocks.txt"
    listing.unlink(missing_ok=True)
    script = (f"read_slang --top bch_decoder {' '.join(str(path) for path in files)}; "
              f"tee -q -o {listing} select -list w:*.GCLK")
    result = run(["yosys", "-q", "-p", script], build / "yosys.log", 300)
    if result.returncode != 0 or not listing.is_file():
        stop(BROKEN, f"yosys could not list the clock gates, see {build / 'yosys.log'}")
    paths = []
    for line in listing.read_text().splitlines():
        match = re.fullmatch(r"bch_decoder/([\w.\[\]]+)\.GCLK", line.strip())
        if not match:
            stop(BROKEN, f"unparsed clock-gate line: {line}")
        paths.append(match.group(1))
    if not paths:
        stop(BROKEN, "no clock gate found in the design")
    paths.sort()

    lines = [f"localparam int GATES = {len(paths)};", "wire [GATES-1:0] gate_clock;"]
    lines += [f"assign gate_clock[{index}] = dut.{path}.GCLK;" for index, path in enumerate(paths)]
    lines += ["function automatic string gate_name(input int index);", "  case (index)"]
    lines += [f"    {index}: return \"{path}\";" for index, path in enumerate(paths)]
    lines += ["    default: return \"?\";", "  endcase", "endfunction"]
    (build / "gate_clocks.svh").write_text("// written by tests/xprop/run_xprop.py\n" + "\n".join(lines) + "\n")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/xprop")
    parser.add_argument("--case", type=Path, default=ROOT / "tests/cases/clean.hex",
                        help="case file whose first group block is sent")
    parser.add_argument("--patch", type=Path, action="append", default=[],
                        help="unified diff applied to a copy of one design file")
    parser.add_argument("--expect-fail", metavar="KIND", choices=("unknown", "gate", "data"),
                        help="pass only if the check fails with at least one error of this kind")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # first group block of the case file
    if not args.case.is_file():
        stop(BROKEN, f"no case file {args.case}")
    block = args.case.read_text().splitlines()[:GROUP_LINES]
    if len(block) != GROUP_LINES or not all(re.fullmatch(r"[0-9a-fA-F]{4}", line) for line in block):
        stop(BROKEN, f"{args.case} does not begin with a block of {GROUP_LINES} four-digit hex lines")
    group = build / "group.hex"
    group.write_text("\n".join(block) + "\n")

    files = sources([path.resolve() for path in args.patch], build)
    gates = gate_clocks(files, build)
    print(f"xprop: {len(gates)} clock gates")

    # compile
    image = build / "tb_xprop.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-I", str(build), "-s", "tb_xprop", "-o", str(image),
               str(ROOT / "tests/xprop/tb_xprop.sv")] + [str(path) for path in files]
    result = run(command, build / "compile.log", args.timeout)
    notes = 0
    unexpected = [line for line in result.stdout.splitlines() if line.strip()]
    for line in list(unexpected):
        if KNOWN_COMPILER_NOTE.search(line) or KNOWN_COMPILER_WARNING.search(line):
            notes += 1
            unexpected.remove(line)
    for line in unexpected:
        print(f"xprop: compiler: {line}")
    if result.returncode != 0 or unexpected or not image.is_file():
        stop(BROKEN, f"iverilog failed or printed more than its known notes, see {build / 'compile.log'}")
    print(f"xprop: compiled with {notes} known Icarus notes")

    # simulate
    result = run(["vvp", "-n", str(image), f"+case={group}"], build / "sim.log", args.timeout)
    status = None
    kinds = {"unknown": 0, "gate": 0, "data": 0, "other": 0}
    for line in result.stdout.splitlines():
        if not any(pattern.match(line) for pattern in SIM_LINES):
            stop(BROKEN, f"unparsed simulator line: {line}")
        print(line)
        if line.startswith("ERROR"):
            kind = line.split()[1]
            kinds[kind if kind in kinds else "other"] += 1
        if line.startswith("XPROP "):
            status = line.split()[1]
    if result.returncode != 0 or status is None:
        stop(BROKEN, f"the simulation did not finish (status {result.returncode}), see {build / 'sim.log'}")
    failed = status != "PASS" or sum(kinds.values()) != 0

    if args.expect_fail:
        if failed and kinds[args.expect_fail]:
            stop(PASSED, f"failed with {kinds[args.expect_fail]} {args.expect_fail} errors, as it must")
        stop(FAILED, f"did not fail with {args.expect_fail} errors on a bad design")
    if failed:
        stop(FAILED, "FAIL")
    stop(PASSED, "PASS")


if __name__ == "__main__":
    main()
