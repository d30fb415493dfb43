#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_stage import setup_warnings  # noqa: E402

HERE = Path(__file__).resolve().parent
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SECTIONS = ["files", "manifest", "lef", "netlist", "liberty", "schedule"]
VIEWS = ["masan_rpe.odb", "masan_rpe.gds", "masan_rpe.lef", "masan_rpe.v", "masan_rpe_physical.v"] + \
    [f"masan_rpe_{corner}.lib" for corner in CORNERS] + \
    [f"masan_rpe_{corner}.spef" for corner in CORNERS] + \
    [f"masan_rpe_{mode}.sdc" for mode in MODES] + ["offset_schedule.csv"]
SESSION_TIMEOUT = 3600

failures = []


def verdict(name, problems, passed=""):
    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        failures.append(name)
    else:
        print(f"PASS {name}" + (f": {passed}" if passed else ""))


def platform():
    if not os.environ.get("FLOW_HOME"):
        raise RuntimeError("FLOW_HOME is not set")
    root = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    if not root.is_dir():
        raise RuntimeError(f"no ASAP7 platform at {root}")
    return root


def libraries(corner):
    value = os.environ.get(f"VIEWS_LIBS_{corner}", "").split()
    if not value:
        raise RuntimeError(f"VIEWS_LIBS_{corner} names no library")
    return value


# A session counts only when the tool exits 0 and its script reached its end.
def session(tool, script, log, **env):
    command = {"openroad": ["openroad", "-threads", "2", "-no_splash", "-exit"],
               "sta": ["sta", "-no_splash", "-exit"]}[tool] + [str(HERE / script)]
    environment = dict(os.environ, **{key: str(value) for key, value in env.items()})
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{script} ran over {SESSION_TIMEOUT} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if status != 0 or "CHECK SESSION DONE" not in text:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        raise RuntimeError(f"{script} stopped (exit {status}, log {log}): " + " | ".join(tail))
    return text


def facts(path):
    rows = []
    sections = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^== (\S+)\n(.*?)^== END \1$", text, re.S | re.M):
        sections[name] = body
    text = re.sub(r"^== (\S+)\n.*?^== END \1\n?", "", text, flags=re.S | re.M)
    for line in text.splitlines():
        if line:
            rows.append(line.split("\t"))
    return rows, sections


def first(rows, key):
    found = [row for row in rows if row[0] == key]
    if not found:
        raise RuntimeError(f"the session wrote no '{key}' line")
    return found[0]


# FILES
def check_files(views, _work, _state):
    problems = []
    for name in VIEWS + ["manifest.csv"]:
        path = views / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
        elif not os.access(path, os.R_OK):
            problems.append(f"{name} is unreadable")
    verdict("files", problems, f"{len(VIEWS) + 1} files")


# MANIFEST
def check_manifest(views, _work, _state):
    problems = []
    with open(views / "manifest.csv") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"view", "file", "run", "commit", "source", "basis"}
    if not rows or not needed <= set(rows[0]):
        raise RuntimeError(f"manifest.csv lacks the columns {sorted(needed)}")
    listed = {row["file"] for row in rows}
    for name in VIEWS:
        if name not in listed:
            problems.append(f"{name} is not listed")
    for row in rows:
        if not row["run"] or not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", row["commit"]):
            problems.append(f"{row['file']} has no run or commit")
        if row["basis"] not in ("exact", "estimate"):
            problems.append(f"{row['file']} is marked neither exact nor estimate")
    for name in [f"masan_rpe_{corner}.lib" for corner in CORNERS] + ["masan_rpe.gds"]:
        if any(row["file"] == name and row["basis"] != "estimate" for row in rows):
            problems.append(f"{name} rests on the SRAMs' typical or abstract views and is not marked estimate")
    verdict("manifest", problems, f"{len(rows)} rows")


# LAYOUT AND ABSTRACT
def layout_facts(views, work, state):
    session("openroad", "check_odb.tcl", work / "odb.log", CHECK_DB=views / "masan_rpe.odb",
            CHECK_FACTS=work / "odb.tsv")
    layout, _ = facts(work / "odb.tsv")
    state["supplies"] = {row[1] for row in layout if row[0] == "pin" and row[2] in ("POWER", "GROUND")}
    return layout


def check_lef(views, work, state):
    root = platform()
    layout = layout_facts(views, work, state)
    lefs = [root / "lef" / "asap7_tech_1x_201209.lef"] + \
        [root / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = [root / "lef" / f"{name}.lef" for name in ("fakeram_256x64", "fakeregfile_64x64")]
    session("openroad", "check_lef.tcl", work / "lef.log", CHECK_LEFS=" ".join(map(str, lefs)),
            CHECK_LEF=views / "masan_rpe.lef", CHECK_MACRO_LEFS=" ".join(map(str, macros)),
            CHECK_NETLIST=views / "masan_rpe_physical.v", CHECK_FACTS=work / "lef.tsv")
    abstract, _ = facts(work / "lef.tsv")

    problems = []
    _, kind, width, height = first(abstract, "macro")
    _, die_width, die_height = first(layout, "die")
    if kind != "BLOCK":
        problems.append(f"the macro is of class {kind}, not BLOCK")
    if abs(float(width) - float(die_width)) > 1e-3 or abs(float(height) - float(die_height)) > 1e-3:
        problems.append(f"the macro is {width} by {height} um and the die {die_width} by {die_height}")
    placed = {row[1]: (row[2], row[3].split()) for row in layout if row[0] == "pin"}
    drawn = {row[1]: (row[2], row[3].split()) for row in abstract if row[0] == "pin"}
    for name in sorted(set(placed) - set(drawn)):
        problems.append(f"pin {name} of the database is missing")
    for name in sorted(set(drawn) - set(placed)):
        problems.append(f"pin {name} is not in the database")
    for name in sorted(set(placed) & set(drawn)):
        if not drawn[name][1]:
            problems.append(f"pin {name} has no shape")
        elif sorted(drawn[name][1]) != sorted(placed[name][1]):
            problems.append(f"pin {name} is on {drawn[name][1]}, in the database on {placed[name][1]}")
    supplies = [name for name, (use, _) in drawn.items() if use in ("POWER", "GROUND")]
    if sorted(use for _, (use, _) in drawn.items() if use in ("POWER", "GROUND")) != ["GROUND", "POWER"]:
        problems.append(f"supply pins are {supplies}, not one power and one ground")
    blocked = first(abstract, "obstructions")[1].split()
    routing = first(abstract, "routing")[1].split()
    highest = max(routing.index(layer) for _, layers in drawn.values() for layer in layers)
    for layer in routing[:highest + 1]:
        if layer not in blocked:
            problems.append(f"{layer}, at or below the highest pin layer, has no obstruction")
    state["lef_open"] = [layer for layer in routing if layer not in blocked]
    verdict("lef/abstract", problems,
            f"{len(drawn)} pins on their layers, obstructions on {' '.join(l for l in routing if l in blocked)}")

    problems = []
    _, instances, physical = first(abstract, "instances")
    _, placed_instances = first(layout, "instances")
    if instances != placed_instances:
        problems.append(f"{instances} instances linked against the LEFs, {placed_instances} in the database")
    if int(physical) == 0:
        problems.append("no fill, tap or decap cell")
    verdict("netlist/physical", problems, f"{instances} instances, {physical} of them fill, tap or decap")


# NETLIST, PARASITICS AND CONSTRAINTS
def sdc_text(path):
    problems = []
    text = path.read_text()
    head = "\n".join(text.splitlines()[:3])
    if not re.search(r"generated", head, re.I):
        problems.append("its first lines do not say that it is generated")
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*(source|include|read_sdc)\b", code):
            problems.append(f"line {number} reads another file: {line.strip()}")
        for found in re.findall(r"(?<![\w.\]}])/(?:[\w.+-]+/)+[\w.+-]*", line):
            problems.append(f"line {number} names a path of this machine: {found}")
    if not re.search(r"^\s*create_clock\b", text, re.M):
        problems.append("no create_clock")
    if "at_mean_arrival" in text or "mean_clock_arrival" in text:
        problems.append("it still calls the sign-off helper")
    return problems


def check_netlist(views, work, state):
    runs = [(corner, "func") for corner in CORNERS] + [("SS", "shift")]
    state["ports"] = None
    for corner, mode in runs:
        name = f"{corner}_{mode}"
        sdc = views / f"masan_rpe_{mode}.sdc"
        text_problems = sdc_text(sdc)
        log = session("sta", "check_netlist.tcl", work / f"netlist_{name}.log", CHECK_LIBS=" ".join(libraries(corner)),
                      CHECK_NETLIST=views / "masan_rpe.v", CHECK_SPEF=views / f"masan_rpe_{corner}.spef",
                      CHECK_SDC=sdc, CHECK_FACTS=work / f"netlist_{name}.tsv")
        rows, reports = facts(work / f"netlist_{name}.tsv")

        if state["ports"] is None:
            _, count, examples = first(rows, "unresolved")
            cells = first(rows, "cells")[1]
            verdict("netlist/link", [f"{count} cells unresolved: {examples}"] if count != "0" else [],
                    f"{cells} cells, none unresolved at {corner}")
            state["ports"] = {row[1]: (row[2], row[3]) for row in rows if row[0] == "port"}

        if mode == "func":
            report = reports.get("annotation")
            if report is None:
                raise RuntimeError(f"no annotation report at {corner}")
            counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", report)
            if len(counts) != 2:
                raise RuntimeError(f"unparsed annotation report at {corner}: {report.strip()[:200]}")
            _, loaded, examples = first(rows, "unannotated")
            listed = sum(int(count) for count, _ in counts)
            problems = [f"{loaded} drivers of loaded nets unannotated: {examples}"] if loaded != "0" else []
            verdict(f"spef/{corner}", problems,
                    f"every loaded net annotated ({listed} drivers of nets without a load are not)")

        problems = list(text_problems)
        sdc_log = re.search(r"CHECK SDC BEGIN\n(.*?)CHECK SDC END", log, re.S)
        if sdc_log is None:
            raise RuntimeError(f"the {mode} SDC was not read at {corner}")
        for line in sdc_log.group(1).splitlines():
            if re.search(r"warning|error", line, re.I) and "STA-1212" not in line:
                problems.append(f"reading it: {line.strip()}")
        setup = reports.get("setup")
        if setup is None:
            raise RuntimeError(f"no check_setup report for {mode} at {corner}")
        problems += setup_warnings(setup.splitlines(), True)
        clocks = {row[1]: row[2].split() for row in rows if row[0] == "clock"}
        for clock, sources in clocks.items():
            if len(sources) != 1 or sources[0] not in state["ports"]:
                problems.append(f"clock {clock} is on {sources}, not on one port")
        if not clocks:
            problems.append("no clock")
        state.setdefault("clocks", {})[mode] = clocks
        slack = {row[1]: row[2] for row in rows if row[0] == "slack"}
        verdict(f"sdc/{mode}/{corner}", problems,
                f"{len(clocks)} clocks on ports, every port and endpoint constrained; "
                f"worst setup {slack.get('setup')} ps, hold {slack.get('hold')} ps")


def check_sdc_only(views, _work, _state):
    for mode in MODES:
        verdict(f"sdc/{mode}/text", sdc_text(views / f"masan_rpe_{mode}.sdc"))


# TIMING MODELS
def wrapper(netlist, path):
    text = Path(netlist).read_text(errors="replace")
    header = re.search(r"^module masan_rpe\s*\((.*?)\);(.*?)(?=^\s*(?:wire|[A-Za-z_\\][^\s;]*\s+\S+\s*\())", text, re.S | re.M)
    if header is None:
        raise RuntimeError(f"no module masan_rpe header in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]$.]+)\s*;", header.group(2), re.M)
    if not declarations:
        raise RuntimeError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module masan_rpe_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines += ["  masan_rpe u_block (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def arrivals(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RuntimeError(f"unparsed timing report {path}: {error}")
    found = {}
    for check in report.get("checks", []):
        end, group, arrival = check.get("endpoint"), check.get("path_group"), check.get("data_arrival_time")
        if end is None or arrival is None:
            raise RuntimeError(f"unparsed timing report {path}: a check without endpoint or arrival")
        found[f"{end} ({group})"] = float(arrival) * 1e12
    if not found:
        raise RuntimeError(f"timing report {path} holds no check")
    return found


# Inputs whose hold the SDC cuts (asynchronous resets) get no hold arc.
def hold_false_paths(sdc):
    text = sdc.read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"\s*set_false_path\b", line) and " -hold" in line and " -from" in line:
            for group in re.findall(r"get_ports \{([^}]*)\}", line.split(" -to ")[0]):
                ports.update(group.split())
    return ports


def check_liberty(views, work, state, files=None):
    files = files or {corner: views / f"masan_rpe_{corner}.lib" for corner in CORNERS}
    if state.get("ports") is None:
        session("sta", "check_netlist.tcl", work / "ports.log", CHECK_LIBS=" ".join(libraries("SS")),
                CHECK_NETLIST=views / "masan_rpe.v", CHECK_SPEF="", CHECK_SDC=views / "masan_rpe_func.sdc",
                CHECK_FACTS=work / "ports.tsv")
        rows, _ = facts(work / "ports.tsv")
        state["ports"] = {row[1]: (row[2], row[3]) for row in rows if row[0] == "port"}
        state.setdefault("clocks", {})["func"] = {row[1]: row[2].split() for row in rows if row[0] == "clock"}
    if state.get("supplies") is None:
        layout_facts(views, work, state)
    ports = state["ports"]
    clocks = state["clocks"]["func"]
    state["no_hold"] = hold_false_paths(views / "masan_rpe_func.sdc")
    clock_ports = {sources[0]: clock for clock, sources in clocks.items()}

    wrapper(views / "masan_rpe.v", work / "wrapper.v")
    session("sta", "check_liberty.tcl", work / "liberty.log",
            CHECK_VIEWS=" ".join(f"{corner} {path}" for corner, path in files.items()),
            CHECK_WRAPPER=work / "wrapper.v", CHECK_WORK=work, CHECK_FACTS=work / "liberty.tsv",
            CHECK_CLOCKS=" ".join(f"{clock} {port}" for port, clock in clock_ports.items()))
    rows, _ = facts(work / "liberty.tsv")

    for corner in files:
        problems = []
        modelled = {row[2] for row in rows if row[0] == "port" and row[1] == corner}
        for name in sorted(set(ports) - modelled):
            problems.append(f"port {name} is missing")
        for name in sorted(modelled - set(ports) - state["supplies"]):
            problems.append(f"port {name} is not in the netlist")
        arcs = [row[2:] for row in rows if row[0] == "arc" and row[1] == corner]
        for name, (direction, role) in sorted(ports.items()):
            if name in clock_ports:
                if not any(start == name and "clock tree" in kind for start, end, kind in arcs):
                    problems.append(f"clock {name} has no clock tree arc")
                continue
            if role in ("constant", "unread"):
                continue
            if direction == "input":
                kinds = {kind for start, end, kind in arcs if end == name and start in clock_ports}
                needed = ["setup"] if name in state["no_hold"] else ["setup", "hold"]
                for kind in needed:
                    if not any(kind in found for found in kinds):
                        problems.append(f"input {name} has no {kind} arc to a clock")
            else:
                if not any(end == name and start in clock_ports and "Clk to Q" in kind for start, end, kind in arcs):
                    problems.append(f"output {name} has no arc from a clock")
        skipped = sum(1 for _, role in ports.values() if role in ("constant", "unread"))
        verdict(f"liberty/{corner}", problems,
                f"{len(modelled & set(ports))} ports and the supplies, with their clock arcs; "
                f"{skipped} tied or unread ports have none")

    # Clock-to-output is a delay and must shrink at FF. A setup or hold margin
    # at an input counts from the clock pin, and the earlier clock at FF can
    # make it grow, so inputs are left out.
    timing = {row[1]: {end: arrival for end, arrival in arrivals(row[2]).items() if "/" not in end.split()[0]}
              for row in rows if row[0] == "timing"}
    if "SS" not in timing or "FF" not in timing:
        raise RuntimeError("the SS and FF views were not both timed")
    problems = [] if timing["SS"] else ["no output is timed at SS"]
    for end, slow in sorted(timing["SS"].items()):
        fast = timing["FF"].get(end)
        if fast is None:
            problems.append(f"{end} is timed at SS and not at FF")
        elif fast >= slow:
            problems.append(f"{end}: clock-to-output {fast:.1f} ps at FF, not less than {slow:.1f} ps at SS")
    if len(problems) > 10:
        problems = problems[:10] + [f"and {len(problems) - 10} more"]
    values = list(timing["SS"].values()), list(timing["FF"].values())
    verdict("liberty/FF_faster_than_SS", problems,
            f"{len(timing['SS'])} outputs, clock-to-output {min(values[0]):.1f} to {max(values[0]):.1f} ps at SS "
            f"and {min(values[1]):.1f} to {max(values[1]):.1f} ps at FF")


# OFFSET SCHEDULE
def check_schedule(views, _work, _state):
    problems = []
    with open(views / "offset_schedule.csv") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    columns = {"endpoint", "clock", "corner", "planned_ps", "routed_ps", "reason"}
    if not rows or not columns <= set(rows[0]):
        raise RuntimeError(f"offset_schedule.csv lacks the columns {sorted(columns)}")
    for row in rows:
        try:
            float(row["planned_ps"]), float(row["routed_ps"])
        except ValueError:
            problems.append(f"{row['endpoint']} at {row['corner']} has no figure")
    corners = sorted({row["corner"] for row in rows})
    verdict("schedule", problems, f"{len(rows)} rows at {' '.join(corners)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--only", nargs="+", choices=SECTIONS + ["sdc_text"], default=SECTIONS)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"),
                        help="time these views in place of the package's")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    checks = {"files": check_files, "manifest": check_manifest, "lef": check_lef, "netlist": check_netlist,
              "sdc_text": check_sdc_only, "liberty": check_liberty, "schedule": check_schedule}
    state = {}
    for name in arguments.only:
        try:
            if name == "liberty" and arguments.liberty:
                check_liberty(arguments.views, arguments.work, state,
                              {corner: Path(path) for corner, path in arguments.liberty})
            else:
                checks[name](arguments.views, arguments.work, state)
        except Exception as error:
            print(f"FAIL {name}: the check could not run: {error}")
            failures.append(name)

    print(f"CHECK VIEWS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
