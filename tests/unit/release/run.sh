#!/bin/bash
# Bad inputs for the column release checks. Each variant builds the lane
# testbench with a copy of rdo_sequencer.sv whose release is changed, and runs
# the workload, which must fail with the named check. Usage, from anywhere in
# the repository:
#   tests/unit/release/run.sh [VARIANT ...]
set -u
cd "$(dirname "$0")/../../.."

# variant: sed expression on rdo_sequencer.sv | message that must appear
declare -A edits=(
  [forward_early]='s/return 6.(critical - 5 - quads(h_log2));/return 6'"'"'(critical - 6 - quads(h_log2));/'
  [inverse_early]='s/return 9.(critical - 4 - word_beat);/return 9'"'"'(critical - 5 - word_beat);/'
  [inverse_no_word]='s/+ engine_latency(1.b1) + 1 + word_rest + 1;/+ engine_latency(1'"'"'b1) + 1 + 1;/'
  [forward_swap]='s/critical = 1 + FEED_DEPTH + quads(w_log2) \* (SEGMENTS - 1)/critical = 1 + FEED_DEPTH + quads(h_log2) * (SEGMENTS - 1)/; s/return 6.(critical - 5 - quads(h_log2));/return 6'"'"'(critical - 5 - quads(w_log2));/'
)
declare -A expect=(
  [forward_early]='row-result store: column read of a tile not yet written'
  [inverse_early]='transpose: read of a tile not yet written\|two-port collar: read and write of one word in one cycle'
  [inverse_no_word]='two-port collar: read and write of one word in one cycle'
  [forward_swap]='row-result store: column read of a tile not yet written\|rows written before the column release'
)

variants=("$@")
if [ ${#variants[@]} -eq 0 ]; then
  variants=(forward_early inverse_early inverse_no_word forward_swap)
fi

build=build/release
mkdir -p "$build"
passed=0
failed=0
for variant in "${variants[@]}"; do
  dir=$build/$variant
  mkdir -p "$dir"
  sed "${edits[$variant]}" rtl/rdo_sequencer.sv > "$dir/rdo_sequencer.sv"
  if cmp -s rtl/rdo_sequencer.sv "$dir/rdo_sequencer.sv"; then
    echo "$variant: FAIL (the edit matched nothing)"
    failed=$((failed + 1))
    continue
  fi
  sed "s|^rtl/rdo_sequencer.sv$|$dir/rdo_sequencer.sv|" tb/files.f > "$dir/files.f"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module rdo_lane_tb -f "$dir/files.f" --Mdir "$dir/obj" -o rdo_lane_tb > "$dir/build.log" 2>&1; then
    echo "$variant: FAIL (build, see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$dir/obj/rdo_lane_tb" +test=workload +period_ns=0.741 > "$dir/workload.log" 2>&1
  if grep -q "${expect[$variant]}" "$dir/workload.log"; then
    echo "$variant: failed as it should ($(grep -c "${expect[$variant]}" "$dir/workload.log") x '${expect[$variant]}')"
    passed=$((passed + 1))
  else
    echo "$variant: FAIL (no '${expect[$variant]}' in $dir/workload.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
