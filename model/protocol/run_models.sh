#!/usr/bin/env bash
# usage: model/protocol/run_models.sh [pipeline|messages]...

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
cc=${CC:-cc}

for tool in rumur "$cc" timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt package rumur provides rumur)"
    exit 2
  fi
done
mkdir -p "$out"

# each variant switches one design rule off and must then fail with this
# property, which shows that the check still finds the fault
declare -A pipeline_variants=(
  [PENDING_COMPARE_IN_STAGE10]="two pending entries for one key and period"
  [HIT_RULE_REGISTERED_IN_STAGE10]="hit returns a rule of another key or period"
  [RESOLUTION_IN_FREE_SLOT]="result carries an ID after its resolution"
  [FREE_AFTER_DRAIN]="fill of a key that the set already holds"
  [MATCH_ON_LOOKUP_BANK]="merge onto an entry of another key or period"
  [DROP_OLD_FILL]="valid ways hold rules of the current period"
  [COMMIT_CLEAR_OVER_FILL]="valid ways hold rules of the current period"
  [COMMIT_WAITS_OLD_PENDING]="valid ways hold rules of the current period"
  [COMMIT_WAITS_STAGE11]="merge onto an entry of another key or period"
  [COMMIT_KEEPS_RULES_DIRTY]="scan against rules written after the entry's period began"
  [ALLOC_FLAG]="scan against rules written after the entry's period began"
  [RULE_WRITE_WAITS_LOOKUPS]="scan against rules written after the entry's period began"
)

declare -A messages_variants=(
  [MRES_FROM_TABLE]="result carries an ID after its resolution"
  [FREE_BEHIND_READS]="fill of a key that the set already holds"
  [DROP_OLD_FILL]="hit returns a rule of another key or period"
  [COMMIT_WAITS_TABLE]="commit reaches the table while an entry of an older generation is pending"
  [COMMIT_WAITS_OLD_PENDING]="commit reaches the table while an entry of an older generation is pending"
  [COMMIT_KEEPS_RULES_DIRTY]="rule write while a miss is outstanding"
  [ALLOC_FLAG]="rule write while a miss is outstanding"
  [RULE_WRITE_WAITS_LOOKUPS]="rule write while a miss is outstanding"
)

failures=0

# build and run one model file, leaving its log in $out/NAME.log
check() {
  local source=$1 name=$2 threads=$3
  local log=$out/$name.log
  rm -f "$out/$name" "$out/$name.c" "$log"
  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    return 3
  fi
  if ! "$cc" -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    return 3
  fi
  local start=$SECONDS
  timeout "$limit" "$out/$name" >"$log" 2>&1
  local status=$?
  echo "elapsed $((SECONDS - start)) s" >>"$log"
  return $status
}

summary() {
  local log=$1
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$log" | sed 's/^[[:space:]]*//')
  echo "${states:-no state count} ($(tail -n 1 "$log"))"
}

first_error() {
  grep -m 1 -A 2 'error trace for the error' "$1" | tail -n 1 | sed 's/^[[:space:]]*//'
}

run_model() {
  local model=$1
  local source=$here/cache_$model.m
  local -n variants=${model}_variants

  check "$source" "$model" "$threads"
  local status=$?
  if [ $status -eq 0 ]; then
    echo "PASS $model: $(summary "$out/$model.log")"
  else
    failures=$((failures + 1))
    if [ $status -eq 124 ]; then
      echo "FAIL $model: no result within $limit s"
    else
      echo "FAIL $model: $(first_error "$out/$model.log")"
      grep -E 'not hit' "$out/$model.log" | sed 's/^[[:space:]]*/  /'
      echo "  log: $out/$model.log"
    fi
  fi

  local rule
  for rule in $(printf '%s\n' "${!variants[@]}" | sort); do
    local expected=${variants[$rule]}
    local name=${model}_without_${rule,,}
    local variant=$out/$name.m
    sed "s/^  $rule: true;/  $rule: false;/" "$source" >"$variant"
    if cmp -s "$source" "$variant"; then
      echo "FAIL $model without $rule: switch not found in the model"
      failures=$((failures + 1))
      continue
    fi
    # one thread, so that the search and its trace are repeatable
    check "$variant" "$name" 1
    status=$?
    if [ $status -eq 1 ] && first_error "$out/$name.log" | grep -qF -- "$expected"; then
      echo "PASS $model without $rule: counterexample \"$expected\""
    else
      failures=$((failures + 1))
      if [ $status -eq 0 ]; then
        echo "FAIL $model without $rule: no counterexample found"
      elif [ $status -eq 124 ]; then
        echo "FAIL $model without $rule: no result within $limit s"
      else
        echo "FAIL $model without $rule: expected \"$expected\", got \"$(first_error "$out/$name.log")\""
      fi
      echo "  log: $out/$name.log"
    fi
  done
}

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(pipeline messages)
fi

for model in "${models[@]}"; do
  case $model in
    pipeline|messages) run_model "$model" ;;
    *) echo "FAIL: unknown model $model"; failures=$((failures + 1)) ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "model check FAILED ($failures)"
  exit 1
fi
echo "model check PASSED"
