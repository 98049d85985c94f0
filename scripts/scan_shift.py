import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed database, or a netlist written from one")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


# netlist
if args.design.endswith(".odb"):
    netlist = out / "link_tx.v"
    script = out / "write_netlist.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(f"read_db {args.design}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write the netlist: {result.stdout[-500:]}{result.stderr[-500:]}")
else:
    netlist = Path(args.design)

text = netlist.read_text()
body = text[text.index(";", text.index("module link_tx")) + 1:]
ports = {name: int(width) + 1 for width, name in
         re.findall(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+(\w+);", body, re.M)}
if "scan_in" not in ports or ports.get("scan_out") != ports["scan_in"]:
    fail("scan_in and scan_out are missing or of different widths")

instances = {}
loads = {}
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for statement in re.finditer(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", body, re.M | re.S):
    master, name, connections = statement.groups()
    pins = dict(pin_pattern.findall(connections))
    instances[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


# walk each chain from its scan_in through SI and QN, past buffers, hold buffers and inverters
def next_stop(net):
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net.startswith("scan_out["):
            found.append((net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((name, inversions))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                pending.append((pins["Y"], inversions + master.startswith("INV")))
    return found


scan_flops = {name for name, (master, pins) in instances.items() if master.startswith("SDFH")}
chains = []
on_chain = set()
for index in range(ports["scan_in"]):
    net = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    while True:
        stops = next_stop(net)
        if len(stops) != 1:
            fail(f"chain {index} after {flops} flip-flops reaches {len(stops)} scan inputs or outputs, not 1")
        stop, inverters = stops[0]
        inversions += inverters
        if stop.startswith("scan_out["):
            break
        if stop in on_chain:
            fail(f"chain {index} reaches {stop} a second time")
        on_chain.add(stop)
        flops += 1
        # SDFH has only QN, so each flip-flop inverts the shifted data
        inversions += 1
        net = instances[stop][1].get("QN", "")
    if stop != f"scan_out[{index}]":
        fail(f"chain {index} ends at {stop}")
    chains.append((flops, inversions % 2))

# a flip-flop off these chains is on a chain with no scan_in port, or on none
if on_chain != scan_flops:
    fail(f"{len(on_chain)} of {len(scan_flops)} scan flip-flops are on the {len(chains)} chains from scan_in")

# cell models
# The kit has models for RVT only; the L and SL cells get copies under their own names.
# Zero-delay clock buffers and gates would let a flip-flop clocked a few delta cycles
# late take its neighbour's new value, so flip-flop outputs get 10 ps in the copies.
sources = {}
primitives = {}
for path in sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]:
    source = path.read_text()
    for primitive in re.finditer(r"^primitive (\w+).*?^endprimitive", source, re.M | re.S):
        primitives[primitive.group(1)] = primitive.group(0)
    for module in re.finditer(r"^module (\w+)_R\b.*?^endmodule", source, re.M | re.S):
        sources[module.group(1)] = module.group(0)
models = ["`timescale 1ns/1ps", *primitives.values()]
for master in sorted({master for master, pins in instances.values() if "_ASAP7_75t_" in master}):
    base = master.rsplit("_", 1)[0]
    if base not in sources:
        fail(f"no model for {master}")
    model = sources[base].replace(f"module {base}_R", f"module {master}", 1)
    models.append(re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", model))
(out / "cells.v").write_text("\n\n".join(models) + "\n")

random.seed(args.seed)
with open(out / "chains.txt", "w") as listing:
    for flops, invert in chains:
        listing.write(f"{flops} {invert} {random.getrandbits(64):016x}\n")
lengths = [flops for flops, invert in chains]
print(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in all")

# shift
build = subprocess.run(
    ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
     f"-Pscan_shift_tb.NUM_SCAN={len(chains)}", f"-Pscan_shift_tb.CYCLES={max(lengths) + 160}",
     str(root / "tests/scan/scan_shift_tb.sv"), str(netlist), str(out / "cells.v"),
     *sorted(str(path) for path in (root / "models").glob("*.sv"))],
    capture_output=True, text=True)
(out / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stderr[-2000:])
    fail("icarus build failed")

run = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+chains={out / 'chains.txt'}"],
                     capture_output=True, text=True)
(out / "run.log").write_text(run.stdout + run.stderr)
lines = run.stdout.splitlines()
print("\n".join(line for line in lines if "cycle" in line or line.startswith("SCAN")))
if run.returncode != 0 or "SCAN SHIFT PASS" not in lines:
    fail("shifted patterns did not come back")
print("scan shift: PASS")
