#!/usr/bin/env python3
"""Run the hand-off collector on linked copies of the project, each with its case's faults planted."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

SKIPPED = {".git", "handoff_work", "handoff"}


def overlay(source, target, changed):
    """Link the entries of source into target, and descend where a changed path lies."""
    os.makedirs(target)
    for entry in sorted(os.listdir(source)):
        if entry in SKIPPED:
            continue
        below = [path[len(entry) + 1:] for path in changed if path.startswith(entry + "/")]
        if entry in changed:
            continue
        if below:
            overlay(os.path.join(source, entry), os.path.join(target, entry), below)
        else:
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(target, entry))


def set_key(document, dotted, value):
    keys = dotted.split(".")
    for key in keys[:-1]:
        document = document[key]
    if value is None:
        document.pop(keys[-1], None)
    else:
        document[keys[-1]] = value


def build(case, root, scratch):
    removed = case.get("remove", [])
    edited = case.get("report", {})
    appended = case.get("append", {})
    overlay(root, scratch, removed + list(edited) + list(appended))
    for path, changes in edited.items():
        document = json.load(open(os.path.join(root, path)))
        for dotted, value in changes.items():
            set_key(document, dotted, value)
        with open(os.path.join(scratch, path), "w") as stream:
            json.dump(document, stream, indent=1)
        original = os.stat(os.path.join(root, path))
        os.utime(os.path.join(scratch, path), (original.st_atime, original.st_mtime))
    for path, text in appended.items():
        shutil.copyfile(os.path.join(root, path), os.path.join(scratch, path))
        with open(os.path.join(scratch, path), "a") as stream:
            stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="pattern of the case folders")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="replaces ${NAME} in every case")
    parser.add_argument("inputs", nargs=argparse.REMAINDER, help="the collector's input options, after --")
    args = parser.parse_args()
    inputs = [option for option in args.inputs if option != "--"]
    defines = dict(definition.split("=", 1) for definition in args.define)

    folders = sorted(glob.glob(args.cases))
    if not folders:
        print(f"no case matches {args.cases}")
        return 1
    if os.path.isdir(args.scratch):
        shutil.rmtree(args.scratch)
    failures = 0
    skipped = []
    for folder in folders:
        name = os.path.basename(folder.rstrip("/"))
        text = open(os.path.join(folder, "case.json")).read()
        for key, value in defines.items():
            text = text.replace("${%s}" % key, value)
        case = json.loads(text)

        # cases on the files of a later release, such as the spare maps
        lacking = [key for key in case.get("requires", []) if key not in defines]
        if lacking:
            print(f"SKIP {name}: needs {' '.join(lacking)}, which this hand-off has not")
            skipped.append(name)
            continue
        unknown = sorted(set(re.findall(r"\$\{(\w+)\}", text)))
        if unknown:
            print(f"FAIL {name}: no define for {' '.join(unknown)}")
            failures += 1
            continue
        work = os.path.join(args.scratch, name)
        copy = os.path.join(work, "root")
        build(case, args.root, copy)
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_collect.py"),
                   "--root", copy, "--repository", args.root, "--staging", os.path.join(work, "staging"),
                   "--out", os.path.join(work, "handoff"), "--no-picture", "--target", "make test-handoff-collect"] + inputs
        with open(os.path.join(work, "collect.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        lines = open(os.path.join(work, "collect.log")).read().splitlines()
        reported = [line for line in lines if line.startswith("FAULT ")]
        missing = [line for line in case.get("expect", []) if line not in lines]
        if case.get("passes"):
            good = status == 0 and not reported
            outcome = f"exit {status}, {len(reported)} faults"
        else:
            good = status != 0 and not missing and bool(case.get("expect"))
            outcome = f"exit {status}, {len(reported)} faults, {len(case.get('expect', [])) - len(missing)} " \
                      f"of {len(case.get('expect', []))} expected"
        print(f"{'PASS' if good else 'FAIL'} {name}: {outcome}")
        for line in missing:
            print(f"  not reported: {line}")
        if case.get("passes") and not good:
            for line in (reported or lines[-10:])[:20]:
                print(f"  {line}")
        failures += 0 if good else 1
        shutil.rmtree(os.path.join(work, "staging"), ignore_errors=True)
        shutil.rmtree(os.path.join(work, "handoff"), ignore_errors=True)
    checked = len(folders) - len(skipped)
    print(f"hand-off collection: {checked - failures} of {checked} cases as expected"
          + (f", {len(skipped)} skipped" if skipped else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
