"""Usage: ir_target.py SIGNOFF_RUN_FOLDER POWER_LOG

Static IR drop at 1.25 times the sustained full-rate stream's power, against the specification's 2% per rail,
scaled from sign-off's drop in the workload's window."""
import json
import os
import re
import sys

FACTOR = 1.25
LIMIT_PCT = 2.0

folder, power_log = sys.argv[1], sys.argv[2]


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


report_file = os.path.join(folder, "report.json")
if not os.path.exists(report_file):
    fail(f"{report_file} is missing")
with open(report_file) as text:
    report = json.load(text)
checks = report.get("checks", {})
for check in ("power", "ir"):
    if check not in checks:
        fail(f"{report_file} has no {check} check")
window_mw = report.get("figures", {}).get("power_mw")
if not isinstance(window_mw, (int, float)) or window_mw <= 0:
    fail(f"{report_file} has no power_mw figure")

drops = {}
for item in checks["ir"]["items"]:
    match = re.fullmatch(r"drop/(\w+)", item["name"])
    if not match:
        continue
    values = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
    if not values:
        fail(f"can't read '{item['text']}'")
    drops[match[1]] = float(values[1])
if set(drops) != {"VDD", "VSS"}:
    fail(f"drops on {sorted(drops)}, not VDD and VSS")

if not os.path.exists(power_log):
    fail(f"{power_log} is missing")
with open(power_log) as text:
    figures = dict(re.findall(r"^FIGURE (power_full_\w+_mw) (\S+)$", text.read(), re.M))
needed = ("power_full_total_mw", "power_full_macros_mw", "power_full_macros_sta_mw")
if any(name not in figures for name in needed):
    fail(f"{power_log} lacks {', '.join(name for name in needed if name not in figures)}")
own_total = float(figures["power_full_total_mw"])
shortfall = max(0.0, float(figures["power_full_macros_mw"]) - float(figures["power_full_macros_sta_mw"]))

# Sign-off weighs the macros' clock energy by independent pin duties and reads them low; the own edge count
# gives the missing part. The larger of the two measures of the stream is scaled.
stream_mw = max(window_mw + shortfall, own_total)
target_mw = FACTOR * stream_mw
print(f"sign-off window {window_mw:.2f} mW, macro shortfall {shortfall:.2f} mW, own sustained stream {own_total:.2f} mW")
print(f"sustained stream {stream_mw:.2f} mW, target power {target_mw:.2f} mW ({FACTOR:g} times)")
over = []
for net in ("VDD", "VSS"):
    scaled = drops[net] * target_mw / window_mw
    print(f"{net}: {drops[net]:.3f}% at {window_mw:.2f} mW, {scaled:.3f}% at {target_mw:.2f} mW, limit {LIMIT_PCT:g}%")
    if scaled > LIMIT_PCT:
        over.append(net)
if over:
    fail(f"over the limit on {', '.join(over)}")
print("PASS")
