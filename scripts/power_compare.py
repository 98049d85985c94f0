import argparse
import json
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")


def fail(message):
    print(f"power compare: FAIL: {message}")
    sys.exit(1)


def leakage_rows(folder, corner):
    path = Path(folder) / f"leakage_{corner}.txt.tsv"
    if not path.is_file():
        fail(f"no leakage table {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["table", "name", "flavour", "cells", "leakage_mw"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table, name, flavour, cells, leakage = fields
            rows[(table, name, flavour)] = (int(cells), float(leakage))
        except ValueError:
            fail(f"{path}:{number}: unread line {line!r}")
    if ("class", "standard cells", "-") not in rows:
        fail(f"{path}: no standard-cell total")
    return rows


def figures(path):
    try:
        found = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read figures of {path}: {error}")
    missing = [name for name in GROUPS if name not in found]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("before_leakage", help="folder of the leakage tables before the swaps")
parser.add_argument("after_leakage", help="folder of the leakage tables after the swaps")
parser.add_argument("before_report", help="sign-off report.json before the swaps")
parser.add_argument("after_report", help="sign-off report.json after the swaps")
parser.add_argument("--min-saving", type=float, default=30.0, help="least SS leakage saving in percent")
args = parser.parse_args()

print("standard-cell leakage (mW)")
print(f"{'corner':8}{'before':>10}{'after':>10}{'saving':>9}")
saving = {}
for corner in CORNERS:
    before = leakage_rows(args.before_leakage, corner)[("class", "standard cells", "-")][1]
    after = leakage_rows(args.after_leakage, corner)[("class", "standard cells", "-")][1]
    if before <= 0:
        fail(f"no leakage before the swaps at {corner}")
    saving[corner] = 100.0 * (before - after) / before
    print(f"{corner:8}{before:10.4f}{after:10.4f}{saving[corner]:8.1f}%")

print()
print("power at TT under the workload, sign-off (mW)")
before = figures(args.before_report)
after = figures(args.after_report)
for name in GROUPS:
    print(f"{name:24}{before[name]:10.3f}{after[name]:10.3f}{after[name] - before[name]:+9.3f}")

failures = []
if saving["SS"] < args.min_saving:
    failures.append(f"SS leakage saving {saving['SS']:.1f}% under {args.min_saving:g}%")
if after["power_mw"] >= before["power_mw"]:
    failures.append(f"power_mw {after['power_mw']:.3f} not below {before['power_mw']:.3f}")
if failures:
    fail("; ".join(failures))
print(f"power compare: PASS: SS leakage {saving['SS']:.1f}% lower, power_mw "
      f"{before['power_mw']:.3f} to {after['power_mw']:.3f}")
