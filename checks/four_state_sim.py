#!/usr/bin/env python3
# =============================================================================
# four_state_sim.py : Icarus run, control outputs known after reset
# =============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks/four_state_tb.sv"
TIMEOUT = 300

arguments = argparse.ArgumentParser()
arguments.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/four_state")
arguments.add_argument("--replace", type=pathlib.Path, action="append", default=[],
                       help="file whose modules replace those of the same names")
options = arguments.parse_args()
WORK = options.work

# Kit cells and SRAMs take the testbench's models, and the sensor this
# check's own, each replacing the synthesis stub of the same name. The
# testbench's sensor model drives package variables from an always_comb,
# which Icarus rejects.
MODELS = ["tb/cells/*.v", "tb/macros/*.v", "checks/four_state_sensor.sv"]

OUTPUTS = ["gs_ready", "px_valid", "px_last", "apb_pready", "apb_pslverr",
           "pm_droop_code", "pm_droop_alarm", "pm_throttle_ack", "scan_out"]

RESULT = re.compile(r"FOUR_STATE (\w+) (\d+) (\d+) (\d+\.\d+)")
FINISH = re.compile(r"\S+: \$finish called at \d+ \(\w+\)")


def fail(message):
    print(f"FAIL  {'four_state':<27} {message}")
    sys.exit(1)


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


started = time.monotonic()

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

try:
    design = json.loads((ROOT / "design.json").read_text())
except (OSError, ValueError) as error:
    fail(f"design.json unreadable: {error}")

if not BENCH.is_file():
    fail(f"{BENCH} does not exist")

models = [path.resolve() for path in options.replace]
for path in models:
    if not path.is_file():
        fail(f"{path} does not exist")
replaced = set().union(*(modules_in(path) for path in models))
for pattern in MODELS:
    found = sorted(ROOT.glob(pattern))
    if not found:
        fail(f"no model matches {pattern}")
    models += [path for path in found if not modules_in(path) & replaced]
modelled = set().union(*(modules_in(path) for path in models))

sources = []
for name in design["files"]:
    path = ROOT / name
    if not path.is_file():
        fail(f"{name} does not exist")
    if not modules_in(path) & modelled:
        sources.append(path)

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

includes = [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
WORK.mkdir(parents=True, exist_ok=True)
for stale in ("four_state.vvp", "compile.log", "sim.log"):
    (WORK / stale).unlink(missing_ok=True)

compile_command = ["iverilog", "-g2012", "-o", str(WORK / "four_state.vvp"), "-s", "four_state_tb",
                   *includes, *map(str, models), *map(str, sources), str(BENCH)]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    fail(f"iverilog timed out after {TIMEOUT} s")
except OSError as error:
    fail(f"iverilog did not run: {error}")
compile_log = compiled.stdout + compiled.stderr
(WORK / "compile.log").write_text(compile_log)
if compiled.returncode != 0 or re.search(r": error:", compile_log):
    fail(f"iverilog failed, see {WORK / 'compile.log'}")

try:
    simulated = subprocess.run(["vvp", "-n", str(WORK / "four_state.vvp")], capture_output=True,
                               text=True, timeout=TIMEOUT, cwd=WORK)
except subprocess.TimeoutExpired:
    fail(f"vvp timed out after {TIMEOUT} s")
except OSError as error:
    fail(f"vvp did not run: {error}")
log = simulated.stdout + simulated.stderr
(WORK / "sim.log").write_text(log)
if simulated.returncode != 0:
    fail(f"vvp exited with {simulated.returncode}, see {WORK / 'sim.log'}")

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# Every line must be a result, the end marker or the finish notice, so a
# watchdog expiry, an assertion or a changed bench fails here.
results = {}
done = False
for line in log.splitlines():
    matched = RESULT.fullmatch(line)
    if matched and not done and matched[1] not in results:
        results[matched[1]] = (int(matched[2]), int(matched[3]), float(matched[4]))
    elif line == "FOUR_STATE DONE" and not done:
        done = True
    elif not (done and FINISH.fullmatch(line)):
        fail(f"unexpected line in {WORK / 'sim.log'}: {line.strip()[:80]}")
if not done:
    fail(f"the bench did not finish, see {WORK / 'sim.log'}")
extra = sorted(set(results) - set(OUTPUTS))
if extra:
    fail(f"outputs not checked here: {' '.join(extra)}")

failures = 0
for name in OUTPUTS:
    if name not in results:
        print(f"FAIL  {name:<27} not reported")
        failures += 1
        continue
    samples, unknown, first = results[name]
    ok = samples > 0 and unknown == 0
    failures += not ok
    where = f", first at {first:.3f} ns" if unknown else ""
    print(f"{'PASS' if ok else 'FAIL'}  {name:<27} {unknown} of {samples} samples unknown after reset{where}")

elapsed = time.monotonic() - started
print(f"{'FAIL' if failures else 'PASS'}  {'four_state':<27} {len(OUTPUTS) - failures} of {len(OUTPUTS)} "
      f"control outputs known after reset, {elapsed:.1f} s")
sys.exit(1 if failures else 0)
