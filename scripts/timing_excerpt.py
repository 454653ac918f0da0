# Worst path of a timing report, in short

import re
import sys

report_file = sys.argv[1]
stage_count = int(sys.argv[2]) if len(sys.argv) > 2 else 3

# Split the report into paths
text = open(report_file).read()
paths = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
if not paths:
    sys.exit(f"timing_excerpt: FAIL no path in {report_file}")

# Read each path's ends, group, slack and data stages
# A data stage is a line with a delay and a pin after the launching
# register's clock pin, up to the data arrival time.
stage_line = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
best = None
for path in paths:
    start = re.search(r"Startpoint: (\S+)", path)
    end = re.search(r"Endpoint: (\S+)", path)
    group = re.search(r"Path Group: (\S+)", path)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    if not (start and end and group and slack):
        sys.exit(f"timing_excerpt: FAIL a path of {report_file} has no start, end, group or slack")
    if group[1] != "clk":
        continue
    stages = []
    launched = False
    for line in path.splitlines():
        if "data arrival time" in line:
            break
        match = stage_line.match(line)
        if not match:
            continue
        delay, _, pin, cell = match.groups()
        if pin.startswith(start[1] + "/") and not launched:
            launched = True
            continue
        if launched:
            stages.append((float(delay), pin, cell))
    entry = (float(slack[1]), start[1], end[1], stages)
    if best is None or entry[0] < best[0]:
        best = entry
if best is None:
    sys.exit(f"timing_excerpt: FAIL no path of the clock group clk in {report_file}")

# Print the worst path
slack, start, end, stages = best
print(f"start  {start}")
print(f"end    {end}")
print(f"slack  {slack:+.4f} ns, {len(stages)} stages from the launching register")
for delay, pin, cell in sorted(stages, reverse=True)[:stage_count]:
    print(f"stage  {delay:.4f} ns  {pin} ({cell})")
