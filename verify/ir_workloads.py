"""Usage: ir_workloads.py DEF_FILE TABLE_FILE RUN_FOLDER..., each folder from one signoff run --only power,ir"""
import json
import os
import re
import subprocess
import sys

SUPPLY = 1.2

def_file, table_file, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
picture = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "ir_picture.py")

rows = []
failed = []
for folder in folders:
    report_file = os.path.join(folder, "report.json")
    if not os.path.exists(report_file):
        sys.exit(f"{report_file} is missing: the run did not finish")
    with open(report_file) as text:
        report = json.load(text)
    checks = report["checks"]
    for check in ("power", "ir"):
        if check not in checks:
            sys.exit(f"{folder} has no {check} check")
        if checks[check]["status"] != "pass":
            failed.append(f"{folder}: {check} {checks[check]['status']}")

    # the run's name is in the text of the power total
    total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
    workload = re.search(r"on the run (\S+),", total).group(1)
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        values = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if not values:
            sys.exit(f"{folder}: can't read '{item['text']}'")
        drops[match[1]] = (float(values[1]), float(values[2]), float(values[3]))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"{folder}: drops on {sorted(drops)}, not VDD and VSS")

    image = os.path.join(folder, "ir.png")
    subprocess.run([sys.executable, picture, os.path.join(folder, "ir"), def_file, image, str(SUPPLY)], check=True)
    rows.append((workload, report["figures"]["power_mw"], drops, checks["ir"]["status"], image))

header = ("Run", "Power (mW)", "VDD drop", "VSS drop", "Limit", "Sign-off ir")
lines = []
for workload, power, drops, status, image in rows:
    lines.append((workload, f"{power:.2f}",
                  f"{drops['VDD'][2]:.2f} mV, {drops['VDD'][0]:.2f}%",
                  f"{drops['VSS'][2]:.2f} mV, {drops['VSS'][0]:.2f}%",
                  f"{max(drops['VDD'][1], drops['VSS'][1]):g}%", status))
widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
rule = " ".join("=" * width for width in widths)
with open(table_file, "w") as table:
    table.write(f"Static IR drop at the typical corner ({SUPPLY} V) of {os.path.realpath(def_file)}.\n\n")
    table.write(rule + "\n")
    for line in [header, None, *lines, None]:
        table.write((rule if line is None else " ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()) + "\n")
with open(table_file) as table:
    print(table.read(), end="")

for message in failed:
    print(message)
sys.exit(1 if failed else 0)
