# =============================================================================
# cell_models.py  Standard-cell simulation models and netlist reader
# =============================================================================
# usage: cell_models.py generate LIB_DIR OUTPUT.v
#        cell_models.py check NETLIST.v MODEL.v...

import glob
import os
import re
import subprocess
import sys

LEF_PATTERNS = [f"platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_*.lef" for flavour in ("L", "R", "SL")]


def fail(tool, message):
    print(f"{tool}: FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[\[\]():;,.{}=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


class Netlist:
    """Flat gate netlist: ports, instances with their pin nets, assigns."""

    def __init__(self, path):
        self.path = path
        self.ports = {}         # bit name -> input or output
        self.instances = {}     # instance name -> (master, {pin: [bit nets]})
        self.assigns = []       # (left bit, right bit or constant)
        with open(path) as channel:
            self.stream = list(tokens(channel.read()))
        self.index = 0
        self.parse()
        del self.stream

    # token helpers
    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("netlist ends early")
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}' (token {self.index})")
        self.index += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self):
        """One connection expression as a list of bit names, MSB first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        if value == ")":
            return []
        self.take()
        if kind == "number":
            return [f"const:{value}"]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.vectors:
            high, low = self.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def parse(self):
        self.vectors = {}
        self.take("module")
        self.name = self.take()
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                vector = self.range()
                while True:
                    name = self.take()
                    if vector:
                        self.vectors[name] = vector
                    if keyword != "wire":
                        high, low = vector if vector else (None, None)
                        names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)] if vector else [name]
                        for bit in names:
                            self.ports[bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns += zip(left, right)
            else:
                master = keyword
                if self.peek()[1] == "#":
                    raise ValueError(f"parameterized instance of {master}")
                instance = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.bits()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[instance] = (master, pins)

    def masters(self):
        counts = {}
        for master, _ in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts


# -----------------------------------------------------------------------------
# Model files
# -----------------------------------------------------------------------------
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.DOTALL)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def read_models(paths):
    """Module name -> {pin: direction}, and the set of clocked modules."""
    pins = {}
    clocked = set()
    for path in paths:
        with open(path) as channel:
            text = re.sub(r"//[^\n]*", "", channel.read())
        for name, body in MODULE.findall(text):
            pins[name] = {pin: direction for direction, pin in DIRECTION.findall(body)}
            if re.search(r"@\s*\(\s*(posedge|negedge)", body):
                clocked.add(name)
    return pins, clocked


def check_models(netlist, model_paths, tool):
    """Fails unless every master in the netlist has a model."""
    pins, _ = read_models(model_paths)
    missing = sorted(master for master in netlist.masters() if master not in pins)
    if missing:
        fail(tool, f"no simulation model for {len(missing)} cell types in {netlist.path}: {' '.join(missing)}")
    return pins


# -----------------------------------------------------------------------------
# Generation
# -----------------------------------------------------------------------------
def physical_cells(lef_paths):
    """LEF macros that carry only supply pins (tap, filler, decap)."""
    cells = []
    for path in lef_paths:
        with open(path) as channel:
            text = channel.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.DOTALL | re.MULTILINE):
            uses = re.findall(r"^\s*USE\s+(\w+)\s*;", body, re.MULTILINE)
            pins = re.findall(r"^\s*PIN\s+\S+", body, re.MULTILINE)
            if len(uses) == len(pins) and all(use in ("POWER", "GROUND") for use in uses):
                cells.append(name)
    return sorted(set(cells))


def generate(lib_dir, output):
    liberty = os.path.join(lib_dir, "merged_TT.lib")
    if not os.path.isfile(liberty):
        fail("cell_models", f"no {liberty} (run make libs)")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)

    # Clock gates have no output function in Liberty, so they are skipped
    # here; ICGx1_ASAP7_75t_L comes from the project model under sim/
    logic = output + ".liberty.v"
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {logic}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(logic):
        fail("cell_models", f"yosys could not read {liberty}: {result.stderr.strip()[-400:]}")
    with open(logic) as channel:
        text = channel.read()
    os.remove(logic)
    generated = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    if not generated:
        fail("cell_models", f"no cell read from {liberty}")

    flow_home = os.environ.get("FLOW_HOME", "")
    lef_paths = []
    for pattern in LEF_PATTERNS:
        found = sorted(glob.glob(os.path.join(flow_home, pattern)))
        if not found:
            fail("cell_models", f"no standard-cell LEF {pattern} under $FLOW_HOME")
        lef_paths += found
    empty = [name for name in physical_cells(lef_paths) if name not in generated]

    with open(output, "w") as channel:
        channel.write(f"// Generated by scripts/cell_models.py from {liberty}\n\n")
        channel.write(text)
        for name in empty:
            channel.write(f"\nmodule {name}();\nendmodule\n")
    print(f"cell_models: {len(generated)} cells from Liberty, {len(empty)} physical-only cells, {output}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "generate":
        generate(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "check":
        try:
            netlist = Netlist(sys.argv[2])
        except (OSError, ValueError) as error:
            fail("cell_models", f"cannot read {sys.argv[2]}: {error}")
        check_models(netlist, sys.argv[3:], "cell_models")
        print(f"cell_models: every one of {len(netlist.masters())} cell types in {sys.argv[2]} has a model")
    else:
        print("usage: cell_models.py generate LIB_DIR OUTPUT.v | check NETLIST.v MODEL.v...")
        sys.exit(2)
