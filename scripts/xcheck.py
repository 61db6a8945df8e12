# =============================================================================
# xcheck.py  Four-state reset simulation of a netlist with Icarus
# =============================================================================
# usage: xcheck.py NETLIST.v WORK_DIR MODEL.v...
#        xcheck.py --rtl WORK_DIR SOURCE.v...

import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import Netlist, check_models, fail

TIMEOUT_S = 1800

arguments = sys.argv[1:]
rtl = arguments[:1] == ["--rtl"]
if rtl:
    arguments = arguments[1:]
if len(arguments) < (2 if rtl else 3):
    print("usage: xcheck.py NETLIST.v WORK_DIR MODEL.v... | --rtl WORK_DIR SOURCE.v...")
    sys.exit(2)
repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if rtl:
    work_dir, *rtl_sources = arguments
    design = "RTL"
else:
    netlist_path, work_dir, *model_paths = arguments
    design = netlist_path
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError) as error:
        fail("xcheck", f"cannot read {netlist_path}: {error}")
    check_models(netlist, model_paths, "xcheck")
    sources = [netlist_path, *model_paths]
bench = os.path.join(repo, "tb", "gate", "xcheck_tb.sv")
os.makedirs(work_dir, exist_ok=True)

# Icarus cannot read the RTL's assignment patterns, so the RTL is elaborated
# by read_slang and written back as flat behavioural Verilog
if rtl:
    elaborated = os.path.join(work_dir, "append_reorder_rtl.v")
    script = f"read_slang {' '.join(rtl_sources)} --top append_reorder; proc; opt_clean; write_verilog -noattr {elaborated}"
    with open(os.path.join(work_dir, "elaborate.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("xcheck", f"yosys could not elaborate the RTL, see {work_dir}/elaborate.log")
    sources = [elaborated]

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
binary = os.path.join(work_dir, "xcheck.vvp")
build_log = os.path.join(work_dir, "build.log")
sim_log = os.path.join(work_dir, "sim.log")
started = time.time()
with open(build_log, "w") as log:
    built = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb", bench, *sources],
                           stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    fail("xcheck", f"iverilog could not build the bench, see {build_log}")
built_at = time.time()
try:
    with open(sim_log, "w") as log:
        ran = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail("xcheck", f"simulation ran past {TIMEOUT_S} s")
finished = time.time()

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
verdict = None
with open(sim_log) as log:
    lines = log.read().splitlines()
for line in lines:
    if line.startswith("XCHECK ERROR") or line.startswith("XCHECK FIGURE"):
        print(f"xcheck: {line[7:]}")
    elif line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL"):
        verdict = line.split()[1]
        errors = line.split()[2]
print(f"xcheck: {design}: build {built_at - started:.0f} s, simulation {finished - built_at:.0f} s")
if ran.returncode != 0 or verdict is None:
    fail("xcheck", f"simulation ended without a verdict (exit {ran.returncode}), see {sim_log}")
if verdict != "PASS":
    fail("xcheck", f"{errors} errors on {design}")
print("xcheck: PASS")
