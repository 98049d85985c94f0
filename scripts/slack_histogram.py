import argparse
import math
import sys

EDGES = (0, 5, 10, 20, 50, 100, 200, 500)
BINS = ["<0"] + [f"{low}-{high}" for low, high in zip(EDGES, EDGES[1:])] + [f">={EDGES[-1]}"]


def fail(message):
    print(f"slack histogram: FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        if number == 1 and line.startswith("#"):
            continue
        fields = line.split()
        try:
            endpoint, text = fields
            slack = math.inf if text.upper() == "INF" else float(text)
        except ValueError:
            fail(f"{path} line {number}: unparsed: {line!r}")
        if math.isnan(slack) or slack == -math.inf:
            fail(f"{path} line {number}: unparsed: {line!r}")
        if endpoint in slacks:
            fail(f"{path} line {number}: {endpoint} appears twice")
        slacks[endpoint] = slack
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def histogram(slacks):
    counts = dict.fromkeys(BINS + ["INF"], 0)
    for slack in slacks.values():
        if slack == math.inf:
            counts["INF"] += 1
        else:
            counts[BINS[sum(slack >= edge for edge in EDGES)]] += 1
    return counts


def worst(slacks):
    constrained = [slack for slack in slacks.values() if slack != math.inf]
    return f"{min(constrained):.2f}" if constrained else "-"


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+", help="endpoint slack in ps, before and after")
args = parser.parse_args()
if len(args.files) > 2:
    fail("give one file, or two (before, after)")

runs = [read_slacks(path) for path in args.files]
columns = [histogram(slacks) for slacks in runs]
names = ["count"] if len(runs) == 1 else ["before", "after"]

print(f"{'slack_ps':<12}" + "".join(f"{name:>10}" for name in names))
for name in BINS + ["INF"]:
    print(f"{name:<12}" + "".join(f"{counts[name]:>10}" for counts in columns))
print(f"{'endpoints':<12}" + "".join(f"{len(slacks):>10}" for slacks in runs))
print(f"{'worst':<12}" + "".join(f"{worst(slacks):>10}" for slacks in runs))

# endpoints in both files with a finite slack in each
if len(runs) == 2:
    before, after = runs
    changes = [(before[endpoint] - after[endpoint], endpoint) for endpoint in before.keys() & after.keys()
               if math.isfinite(before[endpoint]) and math.isfinite(after[endpoint])]
    worse = [change for change in changes if change[0] > 0]
    print(f"only before: {len(before.keys() - after.keys())}, only after: {len(after.keys() - before.keys())}")
    if worse:
        loss, endpoint = max(worse)
        print(f"worse: {len(worse)} endpoints, largest {loss:.2f} ps at {endpoint} "
              f"({before[endpoint]:.2f} -> {after[endpoint]:.2f})")
    else:
        print("worse: 0 endpoints")
