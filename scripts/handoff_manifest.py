#!/usr/bin/env python3
"""usage: handoff_manifest.py FOLDER REPORTS FILES

REPORTS is a list of LEVEL=REPORT, FILES a list of FILE,LEVEL,VIEW,HOW,SOURCE[+SOURCE]
with FILE under FOLDER, HOW either copied or written, and SOURCE the files it
came from."""

import csv
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_reports(items):
    reports = {}
    for item in items:
        level, path = item.split("=", 1)
        if not os.path.isfile(path):
            sys.exit(f"missing sign-off report {path}")
        report = json.load(open(path))
        for key in ("verdict", "inputs"):
            if key not in report:
                sys.exit(f"{path}: no '{key}'")
        failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
        verdict = report["verdict"] + (" (" + " ".join(failed) + ")" if failed else "")
        # inputs under build/ are named from the project root of the run
        build = os.path.dirname(os.path.dirname(os.path.dirname(path)))
        inputs = {}
        for name, digest in report["inputs"].items():
            if name.startswith("build/"):
                name = os.path.join(build, name[len("build/"):])
            inputs[os.path.realpath(name)] = digest
        reports[level] = {"path": path, "verdict": verdict, "inputs": inputs,
                          "folder": os.path.realpath(os.path.dirname(path))}
    return reports


# which run a source came from, and how it stands against that run
def provenance(sources, how, level, reports, hashes):
    own = reports[level]
    if how == "written":
        for source in sources:
            for other in reports.values():
                listed = other["inputs"].get(os.path.realpath(source))
                if listed is not None and listed != hashes[source]:
                    return own, f"written here; {source} differs from the file that {other['path']} read"
        return own, "written here from the run's outputs"

    source = sources[0]
    real = os.path.realpath(source)
    for report in reports.values():
        if os.path.commonpath([real, report["folder"]]) == report["folder"]:
            return report, "output of the run"
    differing = None
    for report in [own] + [r for r in reports.values() if r is not own]:
        listed = report["inputs"].get(real)
        if listed == hashes[source]:
            return report, "read by the run"
        if listed is not None and differing is None:
            differing = report
    if differing:
        return differing, "differs from the file that the run read"
    return own, "not read by a run"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder = sys.argv[1]
    report_items = [a for a in sys.argv[2:] if "=" in a and "," not in a]
    file_items = [a for a in sys.argv[2:] if "," in a]
    if len(report_items) + len(file_items) != len(sys.argv) - 2:
        sys.exit("every argument after the folder must be LEVEL=REPORT or FILE,LEVEL,VIEW,HOW,SOURCES")
    reports = read_reports(report_items)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0 or not commit.stdout.strip():
        sys.exit("git describe failed: " + commit.stderr.strip())
    commit = commit.stdout.strip()

    rows = []
    mismatches = []
    hashes = {}
    for item in file_items:
        fields = item.split(",")
        if len(fields) != 5 or fields[3] not in ("copied", "written"):
            sys.exit(f"cannot read '{item}'")
        name, level, view, how, sources = fields
        if level not in reports:
            sys.exit(f"{name}: no sign-off report for level {level}")
        path = os.path.join(folder, name)
        sources = sources.split("+")
        for file in [path] + sources:
            if not os.path.isfile(file):
                sys.exit(f"missing {file}")
            if file not in hashes:
                hashes[file] = sha256(file)
        if how == "copied" and hashes[path] != hashes[sources[0]]:
            sys.exit(f"{path} is not equal to {sources[0]}")
        report, standing = provenance(sources, how, level, reports, hashes)
        if "differs" in standing or standing == "not read by a run":
            mismatches.append(f"{name}: {standing} ({report['path']})")
        rows.append([name, os.path.getsize(path), hashes[path], level, view, commit,
                     report["path"], report["verdict"], standing, " ".join(sources)])

    header = ["file", "bytes", "sha256", "level", "corner_or_mode", "commit", "run", "run_verdict", "standing", "source"]
    manifest = os.path.join(folder, "manifest.csv")
    with open(manifest, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)
    for row in rows:
        print(f"{row[0]:<40} {row[1]:>11} {row[2][:16]} {row[3]:<14} {row[4]:<9} {row[5]:<12} {row[7]:<22} {row[8]}")
    print(f"{manifest}: {len(rows)} files")

    # A view that no sign-off run saw is not handed off as signed off.
    if mismatches:
        for mismatch in mismatches:
            print("MISMATCH  " + mismatch)
        sys.exit(f"{len(mismatches)} files do not match the sign-off runs that they came from")


main()
