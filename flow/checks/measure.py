"""Shared parts of the layout measurement scripts."""

import json
import os
import re
import subprocess
import sys
import traceback

MISSED = 1
CANNOT_RUN = 2

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


class CannotRun(Exception):
    pass


def read_settings(path):
    """The flow's resolved variables, as ORFS writes them to vars.sh."""
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no settings file {path or ''} (run make vars in the flow first)")
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'export (\w+)="(.*)"$', line.strip())
            if match:
                settings[match.group(1)] = os.path.expandvars(match.group(2))
    if not settings:
        raise CannotRun(f"no variables in {path}")
    return settings


def setting(settings, name):
    value = settings.get(name, "").strip()
    if not value:
        raise CannotRun(f"the flow's settings have no {name}")
    return value


def existing(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no {what} at {path or '(not given)'}")
    return os.path.abspath(path)


def load_block(path):
    """Database and its block; the odb reader aborts on a missing file, so that is checked first."""
    import odb

    existing(path, "database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db, chip.getBlock()


def microns(box, micron):
    return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]


class Outcome:
    """Figures, notes and misses of one check, printed and written as its report."""

    def __init__(self, name, report):
        self.name = name
        self.report = report or os.path.join(REPOSITORY, "build", "checks", f"{name}.rpt")
        self.inputs = []
        self.figures = []
        self.tables = []
        self.quotes = []
        self.notes = []
        self.misses = []

    def read(self, label, path):
        self.inputs.append((label, path))

    def figure(self, key, value, digits=1):
        self.figures.append((key, f"{value:.{digits}f}"))

    def table(self, title, header, rows):
        self.tables.append((title, header, rows))

    def quote(self, title, lines):
        self.quotes.append((title, lines))

    def note(self, text):
        self.notes.append(text)

    def miss(self, text):
        self.misses.append(text)

    def write(self, verdict):
        lines = [f"{self.name}: {verdict}", ""]
        for label, path in self.inputs:
            lines.append(f"{label}: {path}")
        for title, header, rows in self.tables:
            lines += ["", title]
            widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
            for row in [header] + rows:
                lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)).rstrip())
        for title, quoted in self.quotes:
            lines += ["", title] + [f"  {line}" for line in quoted]
        if self.figures:
            lines.append("")
            lines += [f"FIGURE {key} {value}" for key, value in self.figures]
        if self.notes:
            lines.append("")
            lines += [f"note: {text}" for text in self.notes]
        if self.misses:
            lines.append("")
            lines += [f"miss: {text}" for text in self.misses]
        os.makedirs(os.path.dirname(os.path.abspath(self.report)), exist_ok=True)
        with open(self.report, "w") as file:
            file.write("\n".join(lines) + "\n")

    def finish(self):
        for key, value in self.figures:
            print(f"FIGURE {key} {value}")
        for text in self.notes:
            print(f"note: {text}")
        for text in self.misses:
            print(f"miss: {text}")
        count = len(self.misses)
        verdict = f"{count} miss{'es' if count > 1 else ''}" if count else "pass"
        self.write(verdict)
        print(f"{self.name}: {verdict}, report {self.report}")
        return MISSED if self.misses else 0

    def cannot_run(self, reason):
        self.write(f"could not run: {reason}")
        print(f"{self.name}: could not run: {reason}", file=sys.stderr)
        return CANNOT_RUN


def run(outcome, body):
    """Runs body(outcome); anything that stops it is a failure to run, never a pass."""
    try:
        body(outcome)
    except CannotRun as error:
        return outcome.cannot_run(str(error))
    except Exception as error:
        traceback.print_exc()
        return outcome.cannot_run(f"{type(error).__name__}: {error}")
    return outcome.finish()


# One corner in a session of its own, for the timing checks

def open_corner(arguments, library_setting):
    """Design of arguments.db with the Liberty files that the flow setting names, and a Tcl runner.

    The caller must keep the returned Tech as long as the Design: openroad crashes
    once the Tech is collected."""
    import openroad

    settings = read_settings(arguments.settings)
    libraries = setting(settings, library_setting).split()
    libraries += settings.get("ADDITIONAL_LIBS", "").split()
    tech = openroad.Tech()
    for library in libraries:
        tech.readLiberty(existing(library, "Liberty file"))
    design = openroad.Design(tech)
    design.readDb(existing(arguments.db, "database"))
    block = design.getBlock()
    if block is None:
        raise CannotRun(f"{arguments.db} holds no block")

    routed = any(net.getWire() is not None for net in block.getNets())
    if routed and not arguments.spef:
        raise CannotRun("the database is routed, so its SPEF must be given")

    # evalTclString hands back an error's text as if it were a result, so every
    # command runs under catch
    def tcl(command):
        design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
        result = design.evalTclString("set ::check_result")
        if design.evalTclString("set ::check_status") != "0":
            raise CannotRun(f"'{command[:80]}' failed: {result}")
        return result

    return settings, tech, design, block, tcl


def run_corner(script, arguments, corner, folder, extra=()):
    """Runs script's --session for one corner under openroad and returns the facts it wrote."""
    facts = os.path.join(folder, f"{corner}.json")
    command = [arguments.openroad, "-python", "-exit", "-no_splash", "-threads", str(arguments.threads),
               os.path.abspath(script), "--session", corner, "--facts", facts,
               "--db", arguments.db, "--settings", arguments.settings, "--sdc", arguments.sdc]
    if arguments.spef:
        command += ["--spef", arguments.spef]
    command += list(extra)
    log = os.path.splitext(arguments.report)[0] + f"_{corner}.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the {corner} session took more than {arguments.timeout} s")
    except OSError as error:
        raise CannotRun(f"openroad did not start: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(facts):
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CannotRun(f"the {corner} session ended with status {result.returncode} ({log}): " + " | ".join(tail))
    with open(facts) as file:
        return json.load(file)
