#!/bin/bash
# Builds the datapath bench (the lane with the stand-in engine) with Verilator
# and runs each of its tests. Usage, from anywhere in the repository:
#   tests/unit/datapath/run.sh [--four-state] [TEST ...]
set -u
cd "$(dirname "$0")/../../.."

tests_default=(sizes framing threshold stream bist_boundary "file +cases=tests/cases/datapath/mixed.hex")
four_state=0
tests=()
for argument in "$@"; do
  case "$argument" in
    --four-state) four_state=1 ;;
    *) tests+=("$argument") ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=("${tests_default[@]}")
fi

build=build/datapath/unit
mkdir -p "$build/logs"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 --unroll-stmts 64 \
    --top-module datapath_tb -f tests/unit/datapath/datapath.f --Mdir "$build/obj" -o datapath_tb \
    > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | cut -d' ' -f1)
  # shellcheck disable=SC2086
  if timeout 600 "$build/obj/datapath_tb" +test=$test > "$build/logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$name: pass"
  else
    failed=$((failed + 1))
    echo "$name: FAIL ($build/logs/$name.log)"
    grep -m 3 '^ERROR' "$build/logs/$name.log"
  fi
  grep '^FIGURE' "$build/logs/$name.log"
  if [ $four_state -eq 1 ]; then
    # shellcheck disable=SC2086
    if timeout 1800 tools/sim4.sh "$build/four_state" tests/unit/datapath/datapath.f datapath_tb - \
        +test=$test > "$build/logs/$name.four_state.log" 2>&1; then
      passed=$((passed + 1))
      echo "$name (four-state): pass"
    else
      failed=$((failed + 1))
      echo "$name (four-state): FAIL ($build/logs/$name.four_state.log)"
    fi
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
