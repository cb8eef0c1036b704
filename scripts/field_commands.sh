#!/usr/bin/env bash
# The top testbench with a command checker bound into every field partition,
# all runs of the design description. Sign-off's bench may not reach inside
# the design, so this runs beside it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tools_makefile=${CHECK_TOOLS_MK:-tools/checks.mk}
design=${1:-}
out=${2:-build/checks/field_commands/$(basename "$design" .json)}

fail() {
    echo "ERROR $*"
    echo "field commands: not run"
    exit 1
}

test -f "$design" || fail "no design description $design"
mkdir -p "$out"
list=$out/files.f
runs=$out/runs.txt
python3 - "$design" "$list" "$runs" <<'PYTHON' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
tb = [f for f in files if f.endswith("/acl_classifier_tb.sv")]
if len(tb) != 1:
    sys.exit("no top testbench in the bench files")
checker = os.path.join(os.path.dirname(tb[0]), "field_command_check.sv")
files[files.index(tb[0]):files.index(tb[0])] = [checker]
files.append("tb/field_command_bind.sv")
with open(sys.argv[2], "w") as out:
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"no file {name}")
        out.write(os.path.abspath(name) + "\n")
with open(sys.argv[3], "w") as out:
    for plusargs in bench["plusargs"]:
        out.write(plusargs + "\n")
with open(sys.argv[3] + ".period", "w") as out:
    out.write("%.2f\n" % design["clocks"][0]["period_ns"])
PYTHON
test -s "$runs" || fail "no runs in $design"

# the design's clock period, unless a run sets its own
period() {
    case "$1" in
        *+period_ns=*) ;;
        *) echo " +period_ns=$(cat "$runs.period")" ;;
    esac
}

# a run passes on BENCH PASS as its last line, with no failure before it
failed=0
total=0
while read -r plusargs; do
    total=$((total + 1))
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$out/$name.log
    rm -f "$log"
    start=$(date +%s)
    make --no-print-directory -s -f "$tools_makefile" four-state-sim SIM_LIST="$list" \
        SIM_TOP=acl_classifier_tb SIM_LOG="$log" SIM_ARGS="$plusargs$(period "$plusargs")"
    status=$?
    bound=$(grep -sc "^FIELD COMMAND CHECK on " "$log")
    if [ $status -ne 0 ] || [ "$bound" != 4 ] || grep -sq "BENCH FAIL\|ERROR" "$log" \
        || [ "$(tail -1 "$log" 2>/dev/null)" != "BENCH PASS" ]; then
        failed=$((failed + 1))
        echo "$name: FAIL (status $status, $bound field instances checked, log $log)"
        grep -s "ERROR\|BENCH FAIL" "$log" | head -3
    else
        echo "$name: pass in $(( $(date +%s) - start )) s"
    fi
done < "$runs"

echo "field commands $(basename "$design" .json): $((total - failed)) of $total runs pass"
test $failed -eq 0
