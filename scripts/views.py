#!/usr/bin/env python3
"""Hand-off views of one routed level, with a manifest of sizes, checksums and the commit."""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


class Missing(Exception):
    """An input of the views is missing or empty."""


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def without_driving_cells(sdc, out):
    """The timing model would carry the slow library's driver into every corner."""
    lines, skipping = [], False
    for line in need(sdc).read_text().splitlines():
        if re.match(r"\s*set_driving_cell\b", line):
            skipping = True
        if not skipping:
            lines.append(line)
        if not line.rstrip().endswith("\\"):
            skipping = False
    out.write_text("\n".join(lines) + "\n")


def sessions(tool, jobs, timeout, logs):
    """Layout tool sessions side by side; each must write its file and say so."""
    running = []
    for name, env in jobs:
        log = open(logs / f"{name}.log", "w")
        command = [*tool.split(), "-exit", str(Path(__file__).with_name("views.tcl"))]
        running.append((name, env, log, subprocess.Popen(command, env={**os.environ, **env}, stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    deadline = time.time() + timeout
    for name, env, log, process in running:
        try:
            status = process.wait(timeout=max(deadline - time.time(), 1))
        except subprocess.TimeoutExpired:
            process.kill()
            status = "timed out"
        log.close()
        text = (logs / f"{name}.log").read_text()
        if status != 0 or f"views: wrote {env['VIEW_OUT']}" not in text or not Path(env["VIEW_OUT"]).is_file():
            failed.append(f"{name} ({status}, {logs / f'{name}.log'})")
    if failed:
        raise Missing(f"sessions failed: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="the level's views folder")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--final-sdc", required=True, help="the flow's SDC, for the timing models")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--lefs", nargs="+", required=True)
    for corner in SHORT.values():
        parser.add_argument(f"--libs-{corner}", nargs="+", required=True)
    parser.add_argument("--lef-view", help="an abstract that the level's flow wrote")
    parser.add_argument("--liberty-views", nargs=3, metavar=("SLOW", "TYP", "FAST"), help="timing models that the flow wrote")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--rules", required=True, help="extraction rules, where the sign-off's parasitics do not serve")
    parser.add_argument("--tool", required=True, help="the layout tool's command")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level, out = args.level, Path(args.out)
    started = time.time()
    try:
        inputs = [args.gds, args.def_file, args.netlist, args.final_sdc, *args.sdc, *args.lefs, args.rules,
                  *[lib for corner in SHORT.values() for lib in getattr(args, f"libs_{corner}")]]
        inputs += [args.lef_view] if args.lef_view else []
        inputs += args.liberty_views or []
        for path in inputs:
            need(path)
        if out.exists():
            shutil.rmtree(out)
        logs = out / "logs"
        logs.mkdir(parents=True)
        notes = {}

        def copy(source, name, note):
            shutil.copyfile(need(source), out / name)
            notes[name] = note

        copy(args.gds, f"{level}.gds", f"copied from {args.gds}")
        copy(args.netlist, f"{level}.v", f"copied from {args.netlist}, without supply pins")
        for mode, sdc in zip(("func", "shift"), args.sdc):
            copy(sdc, f"{level}_{mode}.sdc", f"copied from {sdc}")

        # The sign-off's parasitics serve only where its run read this layout.
        report = Path(args.signoff) / "report.json"
        recorded = json.loads(report.read_text()).get("inputs", {}).get(f"build/{level}/final.def") if report.is_file() else None
        spefs = {corner: Path(args.signoff) / "parasitics" / f"{corner}.spef" for corner in CORNERS}
        jobs = []
        base = {"VIEW_LEFS": " ".join(args.lefs), "VIEW_DEF": args.def_file, "VIEW_LIBS": " ".join(args.libs_typ)}
        if recorded == sha256(args.def_file) and all(spef.is_file() for spef in spefs.values()):
            for corner, spef in spefs.items():
                copy(spef, f"{level}_{corner}.spef", f"copied from the sign-off's extraction, {spef}")
        else:
            reason = "its report is of another layout" if report.is_file() else "it has no report"
            extracted = out / f"{level}_extracted.spef"
            sessions(args.tool, [("spef", {**base, "VIEW_KIND": "spef", "VIEW_RULES": args.rules, "VIEW_OUT": str(extracted)})],
                     args.timeout, logs)
            for corner in CORNERS:
                shutil.copyfile(extracted, out / f"{level}_{corner}.spef")
                notes[f"{level}_{corner}.spef"] = (f"extracted here with {args.rules}, one model for every corner, because "
                                                   f"the sign-off's parasitics do not serve ({reason})")
            extracted.unlink()

        if args.lef_view:
            copy(args.lef_view, f"{level}.lef", f"copied from {args.lef_view}")
        else:
            jobs.append(("lef", {**base, "VIEW_KIND": "lef", "VIEW_OUT": str(out / f"{level}.lef")}))
            notes[f"{level}.lef"] = "abstract written from the final DEF"
        jobs.append(("netlist", {**base, "VIEW_KIND": "netlist", "VIEW_OUT": str(out / f"{level}.pg.v")}))
        notes[f"{level}.pg.v"] = "written from the final DEF, with supply pins"
        if args.liberty_views:
            for corner, lib in zip(SHORT.values(), args.liberty_views):
                copy(lib, f"{level}_{corner}.lib", f"copied from {lib}")
        else:
            sdc = logs / "views.sdc"
            without_driving_cells(args.final_sdc, sdc)
            for corner, short in SHORT.items():
                name = f"{level}_{short}.lib"
                jobs.append((f"liberty_{short}", {**base, "VIEW_KIND": "liberty", "VIEW_LIBS": " ".join(getattr(args, f"libs_{short}")),
                                                  "VIEW_SDC": str(sdc), "VIEW_SPEF": str(out / f"{level}_{corner}.spef"),
                                                  "VIEW_NAME": f"{level}_{short}", "VIEW_TOP": level, "VIEW_OUT": str(out / name)}))
                notes[name] = f"timing model at {corner}, from the final DEF, its SPEF and {args.final_sdc} without driving cells"
        sessions(args.tool, jobs, args.timeout, logs)
    except (Missing, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL views {level}: {error}")
        return 1

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    lines = [f"level {level}", f"commit {commit}",
             f"tree {'clean' if not changed else f'not clean, {len(changed)} tracked files changed'}",
             f"built in {time.time() - started:.0f} s", "", "file\tbytes\tsha256\tsource"]
    for name in sorted(notes):
        path = out / name
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{notes[name]}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"PASS views {level}: {len(notes)} files in {out}, commit {commit[:10]}"
          f"{'' if not changed else ' (tree not clean)'}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
