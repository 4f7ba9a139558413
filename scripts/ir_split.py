#!/usr/bin/env python3
import json
import re
import sys

LIMITS = {"snapbuf_part": 1.0, "snapbuf": 1.5}
TOTAL_LIMIT = 2.5


def cannot_run(message):
    print(f"IR SPLIT FAIL cannot run: {message}")
    sys.exit(1)


# DROP PER RAIL
# The ir check of a signoff run has one item a supply net, named drop/NET, whose text opens with
# the drop as a share of the supply ("0.734 % (at most 1), 5.1 mV at ...").
def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    if report.get("name") != level:
        cannot_run(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        cannot_run(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) % ", item.get("text", ""))
        if item.get("status") == "error" or not match:
            cannot_run(f"{path}: {item['name']} has no drop figure ({item.get('text', '')!r})")
        found[item["name"].removeprefix("drop/")] = float(match[1])
    if not found:
        cannot_run(f"{path}: the ir check has no drop/NET item ({check.get('status')}, {check.get('notes')})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - max(found.values())) > 1e-3:
        cannot_run(f"{path}: ir_drop_pct {figure} is not the worst rail's {max(found.values())}")
    return found


if len(sys.argv) != 3:
    print("usage: ir_split.py PART_REPORT_JSON TOP_REPORT_JSON", file=sys.stderr)
    sys.exit(2)
part = drops(sys.argv[1], "snapbuf_part")
top = drops(sys.argv[2], "snapbuf")
if part.keys() != top.keys():
    cannot_run(f"the partition's rails {sorted(part)} are not the top's {sorted(top)}")

# SPLIT
failures = []
for rail in sorted(part):
    total = part[rail] + top[rail]
    print(f"IR {rail}: partition {part[rail]:.3f} % (at most {LIMITS['snapbuf_part']}), "
          f"top {top[rail]:.3f} % (at most {LIMITS['snapbuf']}), together {total:.3f} % (at most {TOTAL_LIMIT})")
    if part[rail] > LIMITS["snapbuf_part"]:
        failures.append(f"{rail} partition {part[rail]:.3f} %")
    if top[rail] > LIMITS["snapbuf"]:
        failures.append(f"{rail} top {top[rail]:.3f} %")
    if total > TOTAL_LIMIT:
        failures.append(f"{rail} together {total:.3f} %")

if failures:
    print(f"IR SPLIT FAIL {', '.join(failures)}")
    sys.exit(1)
print(f"IR SPLIT PASS worst together {max(part[rail] + top[rail] for rail in part):.3f} %")
