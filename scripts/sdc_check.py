#!/usr/bin/env python3
# Hand-off constraint check
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

UNMATCHED = re.compile(r"STA-036\d|STA-0471|not found")
ERROR = re.compile(r"\[ERROR|^Error|Segmentation|Signal \d+ received|Traceback")
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]

parser = argparse.ArgumentParser(description="Times the delivered SDC of each mode and corner on the delivered netlist and SPEF")
parser.add_argument("--timer", required=True, help="command that runs a timing script, the script's path appended")
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--design", required=True)
parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
parser.add_argument("--layout", help="the final DEF, whose checksum the report must hold")
parser.add_argument("--work", required=True, help="folder for the session logs")
parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference from sign-off, in ns")
parser.add_argument("--threads", default="4")
parser.add_argument("--time-limit", type=int, default=1800, help="seconds for one session")
options = parser.parse_args()
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_check.tcl")


def fail(message):
    print(f"sdc check: FAIL {message}")
    print("sdc check: FAILED")
    sys.exit(1)


# read sign-off's figures of this layout
try:
    with open(options.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read sign-off's figures from {options.report}: {error}")
if report.get("top") != options.design:
    fail(f"{options.report} is sign-off's report of {report.get('top')}, not {options.design}")
if options.layout:
    recorded = [value for key, value in (report.get("inputs") or {}).items() if key.endswith("/final.def")]
    try:
        with open(options.layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {options.layout}: {error.strerror}")
    if recorded != [digest]:
        fail(f"{options.report} was not made on {options.layout}: it records {[value[:12] for value in recorded]}, the file is {digest[:12]}")
    print(f"sdc check: {options.report} was made on {options.layout}")
print(f"sdc check: sign-off figures from {options.report}")


def figure(kind, mode, corner):
    keys = [key for key in figures if re.fullmatch(rf"{kind}_slack_{mode}_{corner}_.+_ns", key)]
    if len(keys) != 1:
        fail(f"{options.report} has {len(keys)} figures for {kind} slack in {mode} at {corner}, not one")
    return keys[0], float(figures[keys[0]])


# check every session's inputs first
netlist = os.path.join(options.handoff, f"{options.design}.v")
sessions = []
for mode in MODES:
    for corner in CORNERS:
        sdc = os.path.join(options.handoff, f"{options.design}_{mode}_{corner}.sdc")
        spef = os.path.join(options.handoff, f"{options.design}_{corner}.spef")
        libs = os.environ.get(f"{corner.upper()}_LIB_FILES", "")
        for path in [netlist, sdc, spef] + libs.split():
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        if not libs:
            fail(f"{corner.upper()}_LIB_FILES is not set")
        sessions.append((mode, corner, sdc, spef, libs, figure("setup", mode, corner), figure("hold", mode, corner)))
for name in ("TECH_LEF", "SC_LEF", "MACRO_LEFS"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

os.makedirs(options.work, exist_ok=True)
command = shlex.split(options.timer) + [script]
results = []
problems = 0
for mode, corner, sdc, spef, libs, setup_figure, hold_figure in sessions:
    log_path = os.path.join(options.work, f"sdc_{mode}_{corner}.log")
    environment = dict(os.environ, CHECK_DESIGN=options.design, CHECK_NETLIST=netlist, CHECK_SPEF=spef,
                       CHECK_SDC=sdc, CHECK_LIBS=libs, CHECK_THREADS=options.threads)
    print(f"sdc check: timing {mode} at {corner}, log {log_path}", flush=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=options.time_limit)
        status = run.returncode
    except subprocess.TimeoutExpired:
        fail(f"{mode} at {corner} did not finish in {options.time_limit} s")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error.strerror}")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    # judge the session's log
    unmatched = [line for line in lines if UNMATCHED.search(line)]
    errors = [line for line in lines if ERROR.search(line)]
    slack = {}
    for line in lines:
        match = re.match(r"sdc check: worst (setup|hold) (-?[0-9.]+) ns$", line)
        if match:
            slack[match.group(1)] = float(match.group(2))
    if status != 0 or errors or "sdc check: session done" not in lines:
        print("\n".join(errors[:5] or lines[-5:]))
        fail(f"the {mode} session at {corner} ended with status {status}")
    if len(slack) != 2:
        fail(f"the {mode} session at {corner} gave no worst setup or hold")
    for line in unmatched[:10]:
        print(f"sdc check: {line}")
    if unmatched:
        print(f"sdc check: FAIL {os.path.basename(sdc)} names {len(unmatched)} objects that the netlist lacks")
        problems += 1

    for kind, (key, signed) in (("setup", setup_figure), ("hold", hold_figure)):
        difference = slack[kind] - signed
        verdict = "ok" if abs(difference) <= options.tolerance else "OFF"
        if verdict == "OFF":
            problems += 1
        results.append((mode, corner, kind, slack[kind], signed, difference, verdict))
        print(f"sdc check: {mode} {corner} {kind} {slack[kind]:+.4f} ns, sign-off {signed:+.4f} ns ({key}), "
              f"difference {difference * 1000:+.1f} ps, {verdict}")
    print(f"sdc check: {mode} at {corner} took {time.time() - start:.0f} s, {len(unmatched)} unmatched names")

# print the summary
print("sdc check: mode   corner  check  views     sign-off  difference")
for mode, corner, kind, own, signed, difference, verdict in results:
    print(f"sdc check: {mode:6s} {corner:6s}  {kind:5s}  {own:+.4f}  {signed:+.4f}   {difference * 1000:+7.1f} ps  {verdict}")
if problems:
    print(f"sdc check: FAIL {problems} problems at a tolerance of {options.tolerance * 1000:.0f} ps")
    print("sdc check: FAILED")
    sys.exit(1)
print(f"sdc check: PASS every name matched, every figure within {options.tolerance * 1000:.0f} ps of sign-off")
