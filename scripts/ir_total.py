import argparse
import json
import re
import sys

# Static drop scales with current, so each level's drop at the workload, with every macro charged its
# 3 mW read on top of Liberty, is scaled by 1.25 and the two levels are added rail by rail.
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's report.json")
parser.add_argument("--partition", required=True, help="the partition's report.json")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
parser.add_argument("--rails", default="VDD:VDD,VDD_SW:VDD,VSS:VSS",
                    help="top rail and the partition's pin net that it feeds")
parser.add_argument("--case", action="append", default=[],
                    help="MODE:RAIL:FACTOR, another mode's load on a rail as a multiple of the measured run's; "
                         "both levels' drops on that rail are scaled by it and held to the same limit")
args = parser.parse_args()

DROP = re.compile(r"^(?P<pct>[0-9.]+) % \(at most [0-9.]+\)")


def drops(path):
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        sys.exit(f"ir_total: {path} has no ir result ({None if check is None else check.get('status')})")
    result = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if match is None:
            sys.exit(f"ir_total: unparsed ir item in {path}: {item['name']}: {item['text']}")
        result[item["name"][len("drop/"):]] = float(match["pct"])
    if not result:
        sys.exit(f"ir_total: no drop items in {path}")
    return result


top = drops(args.top)
partition = drops(args.partition)
failed = 0
for pair in args.rails.split(","):
    rail, pin_net = pair.split(":")
    if rail not in top or pin_net not in partition:
        sys.exit(f"ir_total: rail {rail} or partition net {pin_net} missing from the reports")
    total = args.scale * (top[rail] + partition[pin_net])
    status = "PASS" if total <= args.limit else "FAIL"
    failed += status == "FAIL"
    print(f"{status}  {rail}: {args.scale} x ({top[rail]:.3f} % top + {partition[pin_net]:.3f} % partition) "
          f"= {total:.3f} % (at most {args.limit})")
checked = len(args.rails.split(","))
for case in args.case:
    try:
        mode, rail, factor = case.split(":")
        factor = float(factor)
    except ValueError:
        sys.exit(f"ir_total: cannot read --case {case} (MODE:RAIL:FACTOR)")
    pin_net = dict(pair.split(":") for pair in args.rails.split(",")).get(rail)
    if pin_net is None or rail not in top or pin_net not in partition:
        sys.exit(f"ir_total: case {case}: rail {rail} missing from --rails or the reports")
    total = args.scale * factor * (top[rail] + partition[pin_net])
    status = "PASS" if total <= args.limit else "FAIL"
    failed += status == "FAIL"
    checked += 1
    print(f"{status}  {rail} in {mode}: {args.scale} x {factor} x ({top[rail]:.3f} % top + "
          f"{partition[pin_net]:.3f} % partition) = {total:.3f} % (at most {args.limit})")
print(f"ir_total: {'FAIL' if failed else 'PASS'}, {failed} of {checked} rails and cases over")
sys.exit(1 if failed else 0)
