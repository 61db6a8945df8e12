# =============================================================================
# scan_faults.py  Netlist copy with a cut, crossing and misplaced chain end
# =============================================================================
# usage: scan_faults.py NETLIST.v BAD.v
#
# The copy has the SI pin of cmd_ready$_SDFF_PP0_ cut, the cpl_valid register
# moved to trans_clk, and the flop that drives scan_out[3] renamed as the
# first stage of a synchronizer.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from cell_models import Netlist

source, target = sys.argv[1:3]
with open(source) as channel:
    text = channel.read()


def edit_pin(text, instance, pin, net):
    """Reconnects one pin of one instance; the instance must exist."""
    pattern = re.compile(r"(^ \S+ \\?" + re.escape(instance) + r" +\([^;]*?\." + pin + r"\()[^)]*(\))",
                         re.DOTALL | re.MULTILINE)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"scan_faults: no pin {pin} on {instance}")
    return text


# -----------------------------------------------------------------------------
# Last flop of chain 3
# -----------------------------------------------------------------------------
netlist = Netlist(source)
drivers = {}
for name, (master, pins) in netlist.instances.items():
    for pin in ("QN", "Y"):
        for bit in pins.get(pin, []):
            drivers[bit] = name
net = dict(netlist.assigns).get("scan_out[3]", "scan_out[3]")
last = drivers.get(net)
while last and not netlist.instances[last][0].startswith("SDF"):
    net = netlist.instances[last][1]["A"][0]
    last = drivers.get(net)
if last is None:
    sys.exit("scan_faults: no flop drives scan_out[3]")

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
text = edit_pin(text, "cmd_ready$_SDFF_PP0_", "SI", "")
text = edit_pin(text, "cpl_valid$_SDFF_PP0_", "CLK", "trans_clk")
renamed = re.sub(r"\$_[A-Z0-9_]+_$", "", last) + ".meta$_DFF_P_"
text, count = re.subn(r"^( \S+ )\\?" + re.escape(last) + " ", lambda match: f"{match.group(1)}\\{renamed} ",
                      text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"scan_faults: cannot rename {last}")

with open(target, "w") as channel:
    channel.write(text)
print(f"scan_faults: {target}: SI of cmd_ready cut, cpl_valid on trans_clk, {last} renamed {renamed}")
