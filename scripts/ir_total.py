#!/usr/bin/env python3
"""Static IR drop per rail of mtp with its tiles, at 1.25 times the virus power."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 0.63
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Item text of the ir check, for example "0.5 % (at most 0.6), 3.15 mV at u_alu/_123_ (12.3, 45.6)"
RAIL_ITEM = re.compile(r"^(?P<pct>[-+\d.eE]+) % \([^)]*\), (?P<mv>[-+\d.eE]+) mV at (?P<where>.+)$")


class Missing(Exception):
    pass


def read_ir(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    # open is a fail listed in signoff/pending: measured all the same
    if check.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"the ir check in {path} is {check.get('status')}: "
                      + "; ".join(item["text"] for item in check.get("items", []) if item["status"] == "error"))
    power = report.get("figures", {}).get("power_mw")
    return check, power


def rail_from_report(check, rail):
    """Drop in mV and its text from the check's item drop/RAIL, or None.

    The item gives the share to five digits and the millivolts to three, so
    the drop is taken from the share.
    """
    item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
    if item is None:
        return None
    if item.get("status") == "error":
        raise Missing(f"the ir check could not measure {rail}: {item.get('text')}")
    match = RAIL_ITEM.match(re.sub(r" \[open: .*\]$", "", item.get("text", "")))
    if match is None:
        return None
    return 10 * SUPPLY_V * float(match["pct"]), f"{match['pct']}%, {match['mv']} mV at {match['where']}"


def rail_from_csv(folder, rail):
    """Worst drop in mV over the voltage file and its row."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    nominal = SUPPLY_V if rail == "VDD" else 0.0
    worst = None
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                drop = abs(float(row["Voltage"]) - nominal)
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
    except (OSError, KeyError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    if worst is None:
        raise Missing(f"{path} holds no voltages")
    return 1e3 * worst[0], worst[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, default=Path("build/signoff-runs/mtp_tile.full"),
                        help="the tile's sign-off run folder")
    parser.add_argument("--top", type=Path, default=Path("build/signoff-runs/mtp.full"),
                        help="the top's sign-off run folder")
    parser.add_argument("--json", type=Path, help="also write the figures to this file")
    args = parser.parse_args()
    levels = {"tile": args.tile, "top": args.top}
    limit_mv = 1e3 * SUPPLY_V * LIMIT_PCT / 100

    drops = {}
    notes = []
    locations = []
    try:
        for level, folder in levels.items():
            check, power = read_ir(folder)
            print(f"{level}: {folder}, ir check {check['status']}, "
                  + (f"power {power:.2f} mW" if power is not None else "no power figure in the report"))
            for rail in RAILS:
                csv_mv, row = rail_from_csv(folder, rail)
                instance = row["Instance"].replace("\\", "")
                locations.append(f"{rail} {level:4} {csv_mv:7.3f} mV ({float(row['Voltage']):.6f} V) at {instance} "
                                 f"({float(row['X location']):.3f}, {float(row['Y location']):.3f}) {row.get('Layer', '')}")
                found = rail_from_report(check, rail)
                if found is None:
                    drops[level, rail] = (csv_mv, "csv")
                    notes.append(f"{level} {rail}: the report has no per-rail drop, so it is taken from "
                                 f"{folder / 'ir' / (rail + '.voltage.csv')} against {0.0 if rail == 'VSS' else SUPPLY_V} V")
                else:
                    drops[level, rail] = (found[0], "report")
                    locations.append(f"{rail} {level:4} ir check: {found[1]}")
                    if abs(found[0] - csv_mv) > 0.02 * found[0]:
                        notes.append(f"{level} {rail}: the voltage file's worst ({csv_mv:.3f} mV) is not the ir check's "
                                     f"({found[0]:.3f} mV), which is used")
    except Missing as error:
        print(f"FAIL input: {error}")
        sys.exit(1)

    print(f"\nStatic drop at {SCALE} times the virus power, tile plus top "
          f"(limit {LIMIT_PCT:g}% of {SUPPLY_V} V = {limit_mv:.2f} mV a rail)")
    print(f"{'rail':5} {'tile mV':>9} {'top mV':>9} {'sum x ' + str(SCALE) + ' mV':>15} {'share %':>8} {'limit mV':>9}  result")
    results = {}
    for rail in RAILS:
        tile, top = drops["tile", rail][0], drops["top", rail][0]
        total = SCALE * (tile + top)
        share = 100 * total / 1e3 / SUPPLY_V
        passed = total <= limit_mv
        results[rail] = {"tile_mv": tile, "top_mv": top, "total_mv": total, "total_pct": share,
                         "limit_mv": limit_mv, "from": {"tile": drops["tile", rail][1], "top": drops["top", rail][1]},
                         "pass": passed}
        print(f"{rail:5} {tile:9.3f} {top:9.3f} {total:15.3f} {share:8.3f} {limit_mv:9.2f}  {'PASS' if passed else 'FAIL'}")

    print("\nWorst drop per level (voltage file, and the ir check's own item)")
    for line in locations:
        print(line)
    for note in notes:
        print(f"note: {note}")

    if args.json:
        args.json.write_text(json.dumps(results, indent=1) + "\n")
    missed = [rail for rail, result in results.items() if not result["pass"]]
    if missed:
        print(f"ir_total: {', '.join(missed)} over {LIMIT_PCT:g}%")
        sys.exit(1)
    print(f"ir_total: both rails within {LIMIT_PCT:g}%")


if __name__ == "__main__":
    main()
