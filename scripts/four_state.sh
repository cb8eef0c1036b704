#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tools_makefile=${CHECK_TOOLS_MK:-tools/checks.mk}
mode=${1:-}
harness=tests/cases/four_state_tb.sv
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv
        tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/droop_temp_sensor.sv)

fail() {
    echo "ERROR $*"
    echo "four-state $mode: not run"
    exit 1
}

# design files, after the sensor stimulus package that the harness and the sensor model share
case "$mode" in
    rtl)
        out=${2:-build/checks/four_state/rtl}
        test -f rtl/files.f || fail "no rtl/files.f"
        design=($(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f) tb/models/ICGx1_ASAP7_75t_L.sv "${models[@]}")
        ;;
    netlist)
        out=${2:-build/checks/four_state/netlist}
        netlists=(build/acl_classifier/synth/acl_classifier.v build/field_search/synth/field_search.v
                  build/xp_cache/synth/xp_cache.v)
        for netlist in "${netlists[@]}"; do
            test -f "$netlist" || fail "no synthesized netlist $netlist"
        done
        mkdir -p "$out"
        python3 scripts/cell_models.py --out "$out/cells.v" "${netlists[@]}" > /dev/null \
            || fail "no cell models for the netlists"
        design=("$out/cells.v" "${netlists[@]}" "${models[@]}")
        ;;
    patched)
        test -f "${2:-}" || fail "no patch ${2:-}"
        out=${3:-build/checks/four_state/$(basename "$2" .patch)}
        target=$(sed -n 's|^+++ b/||p' "$2" | head -1)
        grep -qx "$target" rtl/files.f || fail "the patch changes no file of rtl/files.f"
        mkdir -p "$out"
        copy=$out/$(basename "$target")
        cp "$target" "$copy" && patch -s "$copy" "$2" || fail "the patch does not apply to $target"
        design=($(sed -e 's|//.*||' -e 's|#.*||' -e "s|^$target\$|$copy|" rtl/files.f)
                tb/models/ICGx1_ASAP7_75t_L.sv "${models[@]}")
        ;;
    files)
        test -f "${2:-}" || fail "no file list ${2:-}"
        out=${3:-build/checks/four_state/$(basename "$(dirname "$2")")}
        design=($(sed -e 's|//.*||' -e 's|#.*||' "$2"))
        ;;
    *)
        echo "usage: $0 rtl | netlist | patched PATCH [OUT] | files LIST [OUT]"
        exit 2
        ;;
esac

mkdir -p "$out"
list=$out/files.f
printf '%s\n' "$root/tb/sensor_stimulus_pkg.sv" > "$list"
for file in "${design[@]}" "$harness"; do
    test -f "$file" || fail "no file $file"
    case "$file" in
        /*) echo "$file" ;;
        *) echo "$root/$file" ;;
    esac
done >> "$list"

# a long reset with a short core reset after it, and a short reset from power-up
failed=0
for scenario in long short; do
    log=$out/$scenario.log
    rm -f "$log"
    start=$(date +%s)
    make --no-print-directory -s -f "$tools_makefile" four-state-sim SIM_LIST="$list" \
        SIM_TOP=four_state_tb SIM_LOG="$log" SIM_ARGS="+scenario=$scenario"
    status=$?
    grep -s "^FOUR-STATE" "$log"
    if [ $status -ne 0 ] || ! grep -sqx "FOUR-STATE PASS $scenario" "$log"; then
        failed=$((failed + 1))
        echo "$scenario: FAIL (status $status, log $log)"
        grep -sv "^FOUR-STATE" "$log" | tail -5
    else
        echo "$scenario: pass in $(( $(date +%s) - start )) s"
    fi
done

echo "four-state $mode: $((2 - failed)) of 2 scenarios pass"
test $failed -eq 0
