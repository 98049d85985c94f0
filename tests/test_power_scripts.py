import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power"


def run(script, *files):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *[str(CASES / name) for name in files]],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


# power groups

def test_power_groups_table():
    code, lines = run("power_groups.py", "instances.tsv", "classes.tsv")
    assert code == 0
    rows = {line[:16].strip(): line[16:].split() for line in lines[1:7]}
    assert rows["clock network"] == ["1", "0.0200", "0.0300", "0.0001", "0.0501"]
    assert rows["registers"] == ["2", "0.0050", "0.0010", "0.0000", "0.0060"]
    assert rows["combinational"] == ["2", "0.0030", "0.0030", "0.0000", "0.0060"]
    assert rows["macros"] == ["1", "5.5000", "0.1000", "0.1289", "5.7289"]
    assert rows["physical"] == ["2", "0.0000", "0.0000", "0.0000", "0.0000"]
    assert rows["total"] == ["8", "5.5280", "0.1340", "0.1291", "5.7911"]
    assert lines[-1].startswith("power groups: PASS")


def test_power_groups_missing_instance():
    code, lines = run("power_groups.py", "instances.tsv", "classes_missing.tsv")
    assert code == 1
    assert lines[-1].startswith("power groups: FAIL") and "_102_ is not in" in lines[-1]


def test_power_groups_unparsed_row():
    code, lines = run("power_groups.py", "instances_unparsed.tsv", "classes.tsv")
    assert code == 1
    assert lines[-1].startswith("power groups: FAIL") and "line 5: unparsed" in lines[-1]


def test_power_groups_total_mismatch():
    code, lines = run("power_groups.py", "instances_total_mismatch.tsv", "classes.tsv")
    assert code == 1
    assert lines[-1] == ("power groups: FAIL: internal, switching and leakage add up to 5.7911 mW, "
                         "the file's total is 5.8911 mW")


def test_power_groups_classes_swapped():
    code, lines = run("power_groups.py", "classes.tsv", "instances.tsv")
    assert code == 1
    assert "header is not" in lines[-1]


# slack histogram

def test_slack_histogram_one_file():
    code, lines = run("slack_histogram.py", "slack_before.txt")
    assert code == 0
    counts = dict(line.split() for line in lines[1:])
    assert counts == {"<0": "1", "0-5": "1", "5-10": "0", "10-20": "1", "20-50": "0", "50-100": "1",
                      "100-200": "1", "200-500": "0", ">=500": "1", "INF": "1", "endpoints": "7", "worst": "-3.00"}


def test_slack_histogram_before_after():
    code, lines = run("slack_histogram.py", "slack_before.txt", "slack_after.txt")
    assert code == 0
    counts = {line.split()[0]: line.split()[1:] for line in lines[1:13]}
    assert counts["5-10"] == ["0", "2"]
    assert counts["200-500"] == ["0", "1"]
    assert counts["worst"] == ["-3.00", "-1.00"]
    assert lines[-2] == "only before: 1, only after: 1"
    assert lines[-1] == r"worse: 2 endpoints, largest 120.00 ps at u_mailbox.data_reg\[7\]/D (600.00 -> 480.00)"


def test_slack_histogram_unparsed_line():
    code, lines = run("slack_histogram.py", "slack_before.txt", "slack_unparsed.txt")
    assert code == 1
    assert lines == [r"slack histogram: FAIL: " + str(CASES / "slack_unparsed.txt")
                     + r" line 3: unparsed: 'u_crc64.crc_reg\\[3\\]/D -3.0 ps'"]


# power compare

def compare(before, after, report_after="report_after.json"):
    return run("power_compare.py", f"compare/{before}", f"compare/{after}", "compare/report_before.json",
               f"compare/{report_after}")


def test_power_compare_pass():
    code, lines = compare("before", "after")
    assert code == 0
    assert "SS          1.0000    0.6000    40.0%" in lines
    assert lines[-1].startswith("power compare: PASS")


def test_power_compare_short_saving():
    code, lines = compare("before", "after_short")
    assert code == 1
    assert lines[-1].startswith("power compare: FAIL: SS leakage saving 20.0% under 30%")


def test_power_compare_power_not_lower():
    code, lines = compare("before", "after", "report_before.json")
    assert code == 1
    assert "power_mw 170.000 not below 170.000" in lines[-1]


def test_power_compare_unread_line():
    code, lines = compare("bad", "after")
    assert code == 1
    assert "unread line" in lines[-1]
