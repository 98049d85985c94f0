import argparse
import sys

GROUPS = {
    "clock": "clock network",
    "register": "registers",
    "combinational": "combinational",
    "macro": "macros",
    "physical": "physical",
}
KINDS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"power groups: FAIL: {message}")
    sys.exit(1)


def read_table(path, header):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: unparsed: {line!r}")
        yield number, fields


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="per-instance power, in W")
parser.add_argument("classes", help="class of each instance, from leakage.tcl")
args = parser.parse_args()

classes = {}
for number, (instance, cell, group, flavour, unit) in read_table(
        args.classes, ["instance", "cell", "class", "flavour", "unit"]):
    if group not in GROUPS:
        fail(f"{args.classes} line {number}: unknown class {group}")
    if instance in classes:
        fail(f"{args.classes} line {number}: {instance} appears twice")
    classes[instance] = (cell, group)

sums = {group: [0.0] * len(KINDS) for group in GROUPS}
counts = dict.fromkeys(GROUPS, 0)
seen = set()
file_total = 0.0
for number, fields in read_table(
        args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
    instance, cell = fields[:2]
    try:
        watts = [float(value) for value in fields[2:]]
    except ValueError:
        fail(f"{args.instances} line {number}: unparsed: {fields}")
    if instance not in classes:
        fail(f"{args.instances} line {number}: {instance} is not in {args.classes}")
    if classes[instance][0] != cell:
        fail(f"{args.instances} line {number}: {instance} is {cell}, the class file has {classes[instance][0]}")
    if instance in seen:
        fail(f"{args.instances} line {number}: {instance} appears twice")
    seen.add(instance)
    group = classes[instance][1]
    counts[group] += 1
    for index, value in enumerate(watts):
        sums[group][index] += value
    file_total += watts[3]

if len(seen) != len(classes):
    fail(f"{len(classes) - len(seen)} instances of {args.classes} have no power in {args.instances}")

print(f"{'group':<16}{'cells':>8}" + "".join(f"{kind + '_mw':>14}" for kind in KINDS))
for group, name in GROUPS.items():
    print(f"{name:<16}{counts[group]:>8}" + "".join(f"{watts * 1e3:>14.4f}" for watts in sums[group]))
totals = [sum(sums[group][index] for group in GROUPS) for index in range(len(KINDS))]
print(f"{'total':<16}{len(seen):>8}" + "".join(f"{watts * 1e3:>14.4f}" for watts in totals))

# the parts of every group must add up to the file's own total
parts = sum(totals[:3])
if abs(parts - file_total) > 1e-4 * abs(file_total):
    fail(f"internal, switching and leakage add up to {parts * 1e3:.4f} mW, "
         f"the file's total is {file_total * 1e3:.4f} mW")
print(f"power groups: PASS: {file_total * 1e3:.4f} mW in {len(seen)} instances, "
      f"parts within 0.01% of the file's total")
