# Record a sign-off run's figures

import csv
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: record_figures.py LEVEL REPORT_JSON")
level, report_path = sys.argv[1:]
record_path = "runs/signoff.csv"

# Read the run's figures
with open(report_path) as report_file:
    report = json.load(report_file)
if report.get("name") != level:
    sys.exit(f"record_figures: {report_path} is a run of {report.get('name')}, not {level}")
figures = report["figures"]

# Replace the level's rows, keeping the figures that the record holds
with open(record_path, newline="") as record_file:
    rows = list(csv.DictReader(record_file))
kept = [row for row in rows if row["name"] != level]
names = sorted(row["figure"] for row in rows if row["name"] == level)
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"record_figures: the run gives no {', '.join(missing)}")
for name in names:
    value = figures[name]
    text = f"{value:.6g}" if isinstance(value, float) else str(value)
    kept.append({"name": level, "figure": name, "value": text})
    print(f"record_figures: {level} {name} = {text}")

# Write the record sorted by level and figure
kept.sort(key=lambda row: (row["name"], row["figure"]))
with open(record_path, "w", newline="") as record_file:
    writer = csv.DictWriter(record_file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(kept)
print(f"record_figures: wrote {record_path}")
