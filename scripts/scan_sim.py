# =============================================================================
# scan_sim.py  Scan chain trace and shift simulation of a gate netlist
# =============================================================================
# usage: scan_sim.py NETLIST.v WORK_DIR MODEL.v...  (SCAN_TRACE_ONLY=1: no simulation)

import fnmatch
import hashlib
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import Netlist, check_models, fail, read_models

CHAINS        = 16
TRANS_CHAIN   = 15
SCAN_FLOP     = "SDF*"
SYNC_FIRST    = "*.meta$_DFF_P_"
BUFFERS       = ("BUF*", "HB*")
INVERTERS     = ("INV*", "CKINV*")
CLOCK_GATES   = ("ICG*",)
PATTERN_EXTRA = 64
SEEDS         = (1, 2)
TIMEOUT_S     = 600

# The C++ is compiled at -O0: the run takes under a second, and -O0 cuts the
# build of the 100k-cell model from about 10 minutes to 3 or 4
VERILATOR     = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-j", "4", "--build-jobs", "4", "--top-module", "scan_shift_tb",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

if len(sys.argv) < 4:
    print("usage: scan_sim.py NETLIST.v WORK_DIR MODEL.v...")
    sys.exit(2)
netlist_path, work_dir, *model_paths = sys.argv[1:]
repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


# -----------------------------------------------------------------------------
# Netlist and models
# -----------------------------------------------------------------------------
try:
    netlist = Netlist(netlist_path)
except (OSError, ValueError) as error:
    fail("scan-sim", f"cannot read {netlist_path}: {error}")
directions = check_models(netlist, model_paths, "scan-sim")

# The first model file holds the standard cells; its clocked cells are the flops
_, clocked = read_models(model_paths[:1])

drivers = {}
loads = {}
for left, right in netlist.assigns:
    drivers[left] = ("assign", right, None)
    loads.setdefault(right, []).append(("assign", left, None))
for bit, direction in netlist.ports.items():
    if direction == "input":
        drivers[bit] = ("port", bit, None)
for name, (master, pins) in netlist.instances.items():
    for pin, bits in pins.items():
        direction = directions[master].get(pin)
        if direction is None:
            fail("scan-sim", f"{name} ({master}) has pin {pin}, which its model lacks")
        for bit in bits:
            if direction == "output":
                drivers[bit] = ("cell", name, pin)
            else:
                loads.setdefault(bit, []).append(("cell", name, pin))


def pin_net(name, pin):
    bits = netlist.instances[name][1].get(pin)
    return bits[0] if bits else None


def single_input(name):
    master, pins = netlist.instances[name]
    inputs = [pin for pin in pins if directions[master][pin] == "input"]
    return pin_net(name, inputs[0]) if len(inputs) == 1 else None


# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------
def clocked_flops(port):
    found = set()
    nets = [port]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for kind, target, pin in loads.get(net, []):
            following = []
            if kind == "assign":
                following = [target]
            else:
                master, pins = netlist.instances[target]
                if master in clocked and pin == "CLK":
                    found.add(target)
                elif matches(master, BUFFERS + INVERTERS) or (matches(master, CLOCK_GATES) and pin == "CLK"):
                    following = [bits[0] for output, bits in pins.items()
                                 if directions[master][output] == "output" and bits]
            for bit in following:
                if bit not in seen:
                    seen.add(bit)
                    nets.append(bit)
    return found


core_flops = clocked_flops("core_clk")
trans_flops = clocked_flops("trans_clk")


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Each chain is followed back from its scan_out port: every net has one driver,
# so the walk needs no choice. Buffers pass through and inverters count.
def trace(chain):
    flops = []
    inverted = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return flops, inverted, f"loops at net {net}"
        seen.add(net)
        if net.startswith("const:"):
            return flops, inverted, f"is tied to {net[6:]} before {flops[-1] if flops else 'scan_out'}"
        kind, source, pin = drivers.get(net, (None, None, None))
        if kind is None:
            where = f"SI of {flops[-1]}" if flops else f"scan_out[{chain}]"
            return flops, inverted, f"is cut: {where} is on undriven net {net}"
        if kind == "port":
            if source != f"scan_in[{chain}]":
                return flops, inverted, f"starts at port {source}, not scan_in[{chain}]"
            flops.reverse()
            return flops, inverted, None
        if kind == "assign":
            net = source
            continue
        master = netlist.instances[source][0]
        if matches(master, (SCAN_FLOP,)) and pin == "QN":
            flops.append(source)
            inverted ^= 1
            net = pin_net(source, "SI")
            if net is None:
                return flops, inverted, f"is cut: {source} has no SI connection"
        elif matches(master, BUFFERS + INVERTERS) and single_input(source):
            if matches(master, INVERTERS):
                inverted ^= 1
            net = single_input(source)
        else:
            return flops, inverted, f"passes through {source} ({master}.{pin}), which is no scan flop or buffer"


failures = []
chains = []
owner = {}
for chain in range(CHAINS):
    flops, inverted, problem = trace(chain)
    problems = [problem] if problem else []
    domain = trans_flops if chain == TRANS_CHAIN else core_flops
    if not flops:
        problems.append("holds no flop")
    else:
        crossing = [flop for flop in flops if flop not in domain]
        if crossing:
            problems.append(f"crosses clock domains at {crossing[0]} ({len(crossing)} of its flops off its clock)")
        if fnmatch.fnmatchcase(flops[-1], SYNC_FIRST):
            problems.append(f"ends on synchronizer first stage {flops[-1]}")
    for flop in flops:
        if flop in owner:
            problems.append(f"shares flop {flop} with chain {owner[flop]}")
            break
    for flop in flops:
        owner.setdefault(flop, chain)
    problem = "; ".join(problems) or None
    chains.append((flops, inverted, problem))
    failures += [f"chain {chain} {item}" for item in problems]

all_flops = [name for name, (master, _) in netlist.instances.items() if master in clocked]
unchained = [name for name in all_flops if name not in owner]
if unchained:
    failures.append(f"{len(unchained)} flops in no chain, first {unchained[0]}")
print(f"scan-sim: {netlist_path}: {len(all_flops)} flops, {len(core_flops)} on core_clk, {len(trans_flops)} on trans_clk")


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
def report(results):
    for chain, (flops, inverted, problem) in enumerate(chains):
        result = results.get(chain, "not simulated") if not problem else f"FAIL ({problem})"
        print(f"scan-sim: chain {chain:2d} length {len(flops):5d} {'inverting' if inverted else 'true     '} {result}")
    for failure in failures:
        print(f"scan-sim: FAIL: {failure}")
    print("scan-sim: FAIL" if failures else "scan-sim: PASS")
    sys.exit(1 if failures else 0)


if failures:
    failures.append("shift simulation not run on broken chains")
    report({})

# Continuous integration traces the chains of the placed design only
if os.environ.get("SCAN_TRACE_ONLY") == "1":
    report({chain: "traced" for chain in range(len(chains))})

os.makedirs(work_dir, exist_ok=True)
longest = max(len(flops) for flops, _, _ in chains)
cycles = 2 * longest + PATTERN_EXTRA
chain_file = os.path.join(work_dir, "chains.hex")
with open(chain_file, "w") as channel:
    for flops, inverted, _ in chains:
        channel.write(f"{len(flops):05x} {inverted}\n")

# The build is kept while the netlist, models and bench are unchanged
bench = os.path.join(repo, "tb", "gate", "scan_shift_tb.sv")
sources = [bench, netlist_path, *model_paths]
digest = hashlib.sha256()
for path in sources:
    with open(path, "rb") as channel:
        digest.update(channel.read())
object_dir = os.path.join(work_dir, "obj")
binary = os.path.join(object_dir, "Vscan_shift_tb")
stamp = os.path.join(work_dir, "inputs.sha256")
started = time.time()
if not (os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()):
    if os.path.isfile(stamp):
        os.remove(stamp)
    build_log = os.path.join(work_dir, "build.log")
    with open(build_log, "w") as log:
        built = subprocess.run(VERILATOR + ["-Mdir", object_dir, *sources], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.isfile(binary):
        failures.append(f"verilator could not build the bench, see {build_log}")
        report({})
    with open(stamp, "w") as channel:
        channel.write(digest.hexdigest())
built_at = time.time()

# Two runs from different random initial states. Verilator has no X, so a
# bit that depends on the initial state shows as a difference between them.
runs = []
for seed in SEEDS:
    log_path = os.path.join(work_dir, f"seed{seed}.log")
    trace_path = os.path.join(work_dir, f"seed{seed}.trace")
    try:
        with open(log_path, "w") as log:
            ran = subprocess.run([binary, f"+chains={chain_file}", f"+cycles={cycles}", f"+trace={trace_path}",
                                  "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        failures.append(f"simulation with seed {seed} ran past {TIMEOUT_S} s")
        report({})
    results = {}
    verdict = None
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("CHAIN ") and len(words) >= 3:
                results[int(words[1])] = " ".join(words[2:])
            elif line.startswith("SHIFT "):
                verdict = words[1] if len(words) > 1 else None
    if ran.returncode != 0 or verdict is None:
        failures.append(f"simulation with seed {seed} ended without a verdict (exit {ran.returncode}), see {log_path}")
        report({})
    with open(trace_path) as channel:
        trace_words = [int(word, 16) for word in channel.read().split()]
    if len(trace_words) != cycles:
        failures.append(f"{trace_path} holds {len(trace_words)} of {cycles} cycles")
        report({})
    runs.append((results, trace_words))
finished = time.time()
print(f"scan-sim: build {built_at - started:.0f} s, {len(SEEDS)} runs of {cycles} shift cycles {finished - built_at:.0f} s")

results = {}
for chain, (flops, _, _) in enumerate(chains):
    outcomes = [run_results.get(chain) for run_results, _ in runs]
    unknown = sum(1 for cycle in range(len(flops) - 1, cycles)
                  if len({(trace[cycle] >> chain) & 1 for _, trace in runs}) > 1)
    if all(outcome and outcome.startswith("PASS") for outcome in outcomes) and not unknown:
        results[chain] = outcomes[0]
        continue
    wrong = next((outcome for outcome in outcomes if not (outcome or "").startswith("PASS")), "has no result")
    results[chain] = f"{wrong}, {unknown} bits depend on the initial state"
    failures.append(f"chain {chain} {results[chain]}")
report(results)
