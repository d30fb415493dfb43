"""Usage: python3 scripts/check_stage.py LOG_DIR ODB FLOW_SDC [OTHER_SDC ...]"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SECTIONS = ["SDC", "CHECK_SETUP", "MACROS", "SUPPLY"]


def slow_libraries():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    libraries = []
    for vt in ("R", "L", "SL"):
        tag = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{tag}_SS_nldm_{date}.lib.gz")
        libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{tag}_SS_nldm_220123.lib")
    for macro in ("fakeram_256x64", "fakeregfile_64x64"):
        libraries.append(f"{platform}/lib/NLDM/{macro}.lib")
    return libraries


def sections(text):
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^== {name}\n(.*?)^== END {name}$", text, re.S | re.M)
        found[name] = None if match is None else match.group(1).splitlines()
    return found


# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the gated registers and the paths they start read as unconstrained.
# Only the flow's own mode is held to its unconstrained endpoints.
# Spare flops hold their clock pins on a tie, so they are listed as
# unclocked. Their pins are noted and left out, and a warning stands only
# for the pins that remain.
def setup_warnings(lines, flow_mode):
    blocks = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("Warning:") or not blocks:
            blocks.append([line.strip(), []])
        else:
            blocks[-1][1].append(line.strip())
    problems = []
    for warning, pins in blocks:
        if not flow_mode and "unconstrained endpoints" in warning:
            continue
        spares = [pin for pin in pins if pin.startswith("spare_")]
        others = [pin for pin in pins if not pin.startswith("spare_")]
        if spares:
            print(f"NOTE {len(spares)} spare cell pins left out of: {warning}")
        if spares and not others and "unclocked" in warning:
            continue
        problems.append(f"check_setup: {warning}")
        problems += [f"check_setup: {pin}" for pin in others]
    return problems


def judge(text, returncode, flow_mode):
    problems = []
    if returncode != 0 or not re.search(r"^== DONE$", text, re.M):
        problems.append(f"the session did not finish (exit {returncode})")
    found = sections(text)
    for name in SECTIONS:
        if found[name] is None:
            problems.append(f"section {name} missing")
    for line in found["SDC"] or []:
        if line.strip():
            problems.append(f"sdc: {line.strip()}")
    problems += setup_warnings(found["CHECK_SETUP"] or [], flow_mode)

    core = None
    boxes = []
    for line in found["MACROS"] or []:
        fields = line.split()
        if fields and fields[0] == "core" and len(fields) == 5:
            core = [int(value) for value in fields[1:]]
        elif fields and fields[0] == "macro" and len(fields) == 8:
            name, orient, status = fields[1:4]
            box = [int(value) for value in fields[4:]]
            if orient not in ("R0", "MY"):
                problems.append(f"macro {name} turned {orient}")
            if status not in ("FIRM", "LOCKED"):
                problems.append(f"macro {name} is {status}, not fixed")
            boxes.append((name, box))
        elif line.strip():
            problems.append(f"macros: unread line '{line.strip()}'")
    if core is None:
        problems.append("macros: no core area")
    else:
        for name, box in boxes:
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                problems.append(f"macro {name} leaves the core")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"macro {name} overlaps {other}")

    for line in found["SUPPLY"] or []:
        if line.startswith("[INFO"):
            continue
        if line.startswith(("nogrid", "unjudged")):
            print(f"NOTE {line.strip()}")
        elif line.strip():
            problems.append(f"supply: {line.strip()}")
    return problems


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 2
    log_dir, odb_path, sdc_paths = arguments[0], arguments[1], arguments[2:]
    os.makedirs(log_dir, exist_ok=True)
    if not os.path.isfile(odb_path):
        print(f"FAIL {odb_path} does not exist")
        return 1
    failed = False
    for sdc in sdc_paths:
        flow_mode = sdc == sdc_paths[0]
        environment = dict(os.environ, CHECK_ODB=odb_path, CHECK_SDC=os.path.abspath(sdc),
                           CHECK_LIBS=" ".join(slow_libraries()))
        log = os.path.join(log_dir, os.path.basename(odb_path).replace(".odb", "") + "-" +
                           os.path.basename(sdc).replace(".sdc", "") + ".log")
        with open(log, "w") as output:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("CHECK_THREADS", "4"),
                 os.path.join(HERE, "check_stage.tcl")],
                stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        with open(log) as output:
            problems = judge(output.read(), result.returncode, flow_mode)
        for problem in problems[:40]:
            print(f"FAIL {os.path.basename(sdc)}: {problem}")
        if len(problems) > 40:
            print(f"FAIL {os.path.basename(sdc)}: {len(problems) - 40} more in {log}")
        print(f"{'FAILED' if problems else 'PASSED'} {os.path.basename(odb_path)} with {os.path.basename(sdc)}")
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
