#!/usr/bin/env python3
"""Static IR drop of both levels in function mode and scan shift, against each level's share and their sum."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_inputs import Cannot, read
from timing_sheet import table
from views import sha256

LEVELS = ("svendborg_aoi", "aoi_tracker")
NETS = ("VDD", "VSS")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def pairs(values, what):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            raise Cannot(f"{what} {value} is not LEVEL=PATH")
        found[level] = Path(path)
    if set(found) != set(LEVELS):
        raise Cannot(f"{what} needs both levels, {', '.join(LEVELS)}")
    return found


def function_drops(report, level, layout, earlier, report_def=None):
    """The sign-off's ir items of one level, from the run on this layout or, where allowed, an earlier one."""
    run = json.loads(read(report))
    # the final DEF as the run names it: a metal-only fix's run names its own
    recorded = run.get("inputs", {}).get(report_def or f"build/{level}/final.def")
    found = sha256(layout)
    if recorded != found and level not in earlier:
        raise Cannot(f"{report} was run on another {level} layout than {layout}")
    if recorded != found:
        print(f"note: the function-mode figures of {level} are of an earlier layout (final.def {str(recorded)[:12]}, "
              f"read here {found[:12]})")
        earlier[level] = (str(recorded)[:12], found[:12])
    check = run.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise Cannot(f"{report} has no passed ir check")

    # a run without the partition's own power gives the top's drop too low
    notes = " ".join(run.get("checks", {}).get("power", {}).get("notes", []))
    if level == LEVELS[0] and f"each {LEVELS[1]} counts with the" not in notes:
        raise Cannot(f"{report}: the power of {LEVELS[1]} is not its own run's ({notes or 'no power notes'})")
    drops = {}
    for item in check["items"]:
        net = item["name"].removeprefix("drop/")
        found = DROP_ITEM.match(item["text"])
        if net in NETS and found:
            drops[net] = {"percent": float(found[1]), "mv": float(found[2]), "where": found[3],
                          "x": float(found[4]), "y": float(found[5])}
    if set(drops) != set(NETS):
        raise Cannot(f"{report}: ir items of {sorted(drops)} read, not {list(NETS)}")
    return drops


def shift_drops(log, layout, volts):
    """The own shift check's drops, with the worst instance from its voltage files."""
    text = read(log)
    if "\nir: done" not in text:
        raise Cannot(f"{log} is cut short")

    # the log records no checksum, so its counts of the DEF it read must be this layout's
    design = read(layout)
    counts = [re.search(rf"^{section} (\d+) ;", design, re.M) for section in ("COMPONENTS", "NETS")]
    read_counts = [re.search(rf"Created (\d+) {kind}", text) for kind in ("components", "nets")]
    if not all(counts) or not all(read_counts) or [c[1] for c in counts] != [c[1] for c in read_counts]:
        raise Cannot(f"{log} was run on another layout than {layout}")
    found = dict(re.findall(r"^Net\s*:\s*(\S+)\s*$.*?^Worstcase IR drop\s*:\s*(\S+) V", text, re.M | re.S))
    drops = {}
    for net in NETS:
        if net not in found:
            raise Cannot(f"{log} has no drop of {net}")
        rows = list(csv.DictReader(read(log.parent / f"{net}.voltage.csv").splitlines()))
        if not rows:
            raise Cannot(f"{log.parent / f'{net}.voltage.csv'} has no rows")
        worst = min(rows, key=lambda row: float(row["Voltage"])) if net == "VDD" else \
            max(rows, key=lambda row: float(row["Voltage"]))
        drop = float(found[net])
        drops[net] = {"percent": 100 * drop / volts, "mv": 1e3 * drop, "where": worst["Instance"],
                      "x": float(worst["X location"]), "y": float(worst["Y location"])}
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--function", nargs=2, required=True, metavar="LEVEL=REPORT", help="sign-off report.json of each level")
    parser.add_argument("--shift", nargs=2, required=True, metavar="LEVEL=LOG", help="own shift check's ir.log of each level")
    parser.add_argument("--layout", nargs=2, required=True, metavar="LEVEL=DEF", help="final DEF of each level")
    parser.add_argument("--share", nargs=2, required=True, metavar="LEVEL=PERCENT", help="each level's share of the rail")
    parser.add_argument("--limit", type=float, required=True, help="the summed drop allowed, percent of the rail")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--maps", nargs=2, required=True, metavar=("FUNC", "SHIFT"), help="the top's pictures")
    parser.add_argument("--map-logs", nargs=2, required=True, metavar=("FUNC", "SHIFT"), help="the maps' analysis logs")
    parser.add_argument("--earlier", nargs="*", default=[], metavar="LEVEL",
                        help="levels whose function-mode figures may come from a run on an earlier layout, said in the table")
    parser.add_argument("--report-def", nargs="*", default=[], metavar="LEVEL=PATH",
                        help="the final DEF as a level's sign-off run names it, where not build/LEVEL/final.def")
    parser.add_argument("--commit", required=True, help="the commit the layouts were read at")
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layouts = pairs(args.layout, "--layout")
        shares = {level: float(str(value)) for level, value in pairs(args.share, "--share").items()}
        earlier = dict.fromkeys(args.earlier)
        function = {level: function_drops(path, level, layouts[level], earlier,
                                         dict(value.split("=", 1) for value in args.report_def).get(level))
                    for level, path in pairs(args.function, "--function").items()}
        earlier = {level: hashes for level, hashes in earlier.items() if hashes}
        shift = {level: shift_drops(path, layouts[level], args.volts) for level, path in pairs(args.shift, "--shift").items()}
        for picture in args.maps:
            if not Path(picture).is_file():
                raise Cannot(f"{picture} is missing")
        mapped = []
        for log in args.map_logs:
            found = dict(re.findall(r"^Net\s*:\s*(\S+)\s*$.*?^Worstcase IR drop\s*:\s*(\S+) V", read(log), re.M | re.S))
            if set(NETS) - set(found):
                raise Cannot(f"{log} has no drop of {', '.join(sorted(set(NETS) - set(found)))}")
            mapped.append({net: 1e3 * float(found[net]) for net in NETS})
    except (Cannot, OSError, ValueError, KeyError) as error:
        print(f"FAIL ir summary: {error}")
        return 1

    top, partition = LEVELS
    rows = []
    failures = 0
    for mode, drops in (("function", function), ("scan shift", shift)):
        for net in NETS:
            figures = {level: drops[level][net] for level in LEVELS}
            total = sum(figure["percent"] for figure in figures.values())
            good = total <= args.limit and all(figures[level]["percent"] <= shares[level] for level in LEVELS)
            failures += not good
            worst = figures[top]
            rows.append([mode, net, *[f"{figures[level]['percent']:.3f} ({figures[level]['mv']:.2f} mV)" for level in LEVELS],
                         f"{total:.3f}", f"``{worst['where']}`` at ({worst['x']:.0f}, {worst['y']:.0f})",
                         "pass" if good else "fail"])
            print(f"{'PASS' if good else 'FAIL'} ir {mode}/{net}: top {figures[top]['percent']:.3f}% (at most "
                  f"{shares[top]:g}), partition {figures[partition]['percent']:.3f}% (at most {shares[partition]:g}), "
                  f"sum {total:.3f}% (at most {args.limit:g})")

    function_map, shift_map = (Path(picture).name for picture in args.maps)
    lines = [
        f".. generated by {args.command} (scripts/ir_summary.py) from the final layouts at commit {args.commit}; do not edit",
        "",
        "IR drop",
        "=======",
        "",
        "The static drop of each core rail is given here for both levels and both modes, in percent of the "
        f"{args.volts:g} V rail, with the worst node of the top. Each level may take its share "
        f"({shares[top]:g}% at the top, {shares[partition]:g}% in ``aoi_tracker``), and the two drops add, so "
        f"their sum is held to the specification's {args.limit:g}%. Function-mode figures are the sign-off's ``ir`` "
        "check, with each instance's power from the workload run of the testbench. Scan shift figures are the "
        "project's own shift check (``make ir-shift-svendborg_aoi``), with the activity of the shift simulation "
        "through every chain. Both are solved at the typical corner with ideal supplies at the bond pads of the "
        "top and at the TopMetal1 pins of the partition, and the pads' own current is left out.",
        "",
        *[f"The function-mode figures of ``{level}`` come from the sign-off's run on an earlier build of its layout "
          f"(final DEF sha256 {recorded}...), because no such run of the layout read here (sha256 {found}...) was "
          "available. They will be replaced by the release run's." for level, (recorded, found) in earlier.items()],
        *([""] if earlier else []),
        *table(["Mode", "Rail", "Top, % (mV)", "Partition, % (mV)", "Sum, %", "Worst place at the top (um)", "Result"], rows),
        "",
        "The maps show the drop of VDD on Metal1 at the top, drawn by OpenROAD (``make ir-maps``). The scan shift "
        f"map is the own shift check's solution, with {mapped[1]['VDD']:.2f} mV at worst. The function-mode map is "
        "solved again on the layout read here by the project's script, with the sign-off's instance powers, the "
        f"partition's own run's total and the same supply pins. It gives {mapped[0]['VDD']:.2f} mV on VDD and "
        f"{mapped[0]['VSS']:.2f} mV on VSS, against {function[top]['VDD']['mv']:.2f} and "
        f"{function[top]['VSS']['mv']:.2f} mV in the sign-off run of the table.",
        "",
        f".. figure:: images/{function_map}",
        "   :width: 60%",
        "",
        "   VDD drop in function mode",
        "",
        f".. figure:: images/{shift_map}",
        "   :width: 60%",
        "",
        "   VDD drop in scan shift",
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
