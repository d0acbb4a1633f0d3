#!/bin/bash
# Bad inputs for the column release and last-tile bypass checks. Each variant
# builds the lane testbench with a copy of one RTL file that is changed, and
# runs a bench run, which must fail with the named check. Usage, from
# anywhere in the repository:
#   tests/unit/release/run.sh [VARIANT ...]
set -u
cd "$(dirname "$0")/../../.."

# variant: RTL file that is changed
declare -A file=(
  [forward_early]=rtl/rdo_sequencer.sv
  [inverse_early]=rtl/rdo_sequencer.sv
  [inverse_no_word]=rtl/rdo_sequencer.sv
  [forward_swap]=rtl/rdo_sequencer.sv
  [forward_no_bypass]=rtl/rdo_fwd_feed.sv
  [inverse_no_bypass]=rtl/rdo_inv_feed.sv
  [inverse_held_read]=rtl/rdo_transpose.sv
  [held_swap]=rtl/rdo_datapath_pkg.sv
  [inverse_no_clear]=rtl/rdo_sequencer.sv
  [inverse_late_clear]=rtl/rdo_sequencer.sv
)
# variant: sed expression on that file | message that must appear
declare -A edits=(
  [forward_early]='s/return 6.(critical - 5 - quads(h_log2));/return 6'"'"'(critical - 6 - quads(h_log2));/'
  [inverse_early]='s/return 9.(critical - 4 - word_beat);/return 9'"'"'(critical - 5 - word_beat);/'
  [inverse_no_word]='s/: 1 + word_rest + 1;/: 1 + 1;/'
  [forward_swap]='s/critical = 1 + FEED_DEPTH + quads(w_log2) \* (SEGMENTS - 1)/critical = 1 + FEED_DEPTH + quads(h_log2) * (SEGMENTS - 1)/; s/return 6.(critical - 5 - quads(h_log2));/return 6'"'"'(critical - 5 - quads(w_log2));/'
  [forward_no_bypass]='s/assign read_bypass = read \&\& stream_bypass \&\& stream_line_end;/assign read_bypass = 1'"'"'b0;/'
  [inverse_no_bypass]='s/assign column_bypass = column_read \&\& bypass_pass/assign column_bypass = 1'"'"'b0 \&\& bypass_pass/'
  [inverse_held_read]='s/request_read_upper <= !read_bypass;/request_read_upper <= 1'"'"'b1;/'
  [held_swap]='s/tile\[4\*SAMPLE_W/SWAP/; s/tile\[1\*SAMPLE_W/tile[4*SAMPLE_W/; s/SWAP/tile[1*SAMPLE_W/'
  [inverse_no_clear]='s/if (release_load \&\& load_entry != ENTRY_W.(e)$/if (1'"'"'b0 \&\& release_load/'
  [inverse_late_clear]='s/(entry_irow_bypass\[e\] || (release_ready \&\& release_entry == ENTRY_W.(e) \&\& release_bypass))/entry_irow_bypass[e]/'
)
declare -A expect=(
  [forward_early]='forward feed: bypassed beat without its held tile'
  [inverse_early]='inverse feed: bypassed beat without its held tile'
  [inverse_no_word]='two-port collar: read and write of one word in one cycle'
  [forward_swap]='row-result store: column read of a tile not yet written\|rows written before the column release'
  [forward_no_bypass]='row-result store: column read of a tile not yet written'
  [inverse_no_bypass]='transpose: read of a tile not yet written\|two-port collar: read and write of one word in one cycle'
  [inverse_held_read]='two-port collar: read and write of one word in one cycle'
  [held_swap]='md_ gave block\|packet beat'
  [inverse_no_clear]='early 32x32 column pass not behind its own row pass'
  [inverse_late_clear]='early 32x32 column pass not behind its own row pass'
)

# The gap run reaches the window of the clear (a short row pass issued as a
# 32x32 countdown ends). inverse_late_clear keeps only the clear of an early
# flag already set, which misses a row pass issued the cycle before the end.
# variant: bench run, the workload unless named here. At 32x32 the bypass
# replaces the read that waits for its word, and the workload's other sizes
# are released with some slack, so the word rule is seen in the random run.
declare -A run=(
  [inverse_no_word]='+test=random +seed=1'
  [inverse_no_clear]='+test=gap'
  [inverse_late_clear]='+test=gap'
)

variants=("$@")
if [ ${#variants[@]} -eq 0 ]; then
  variants=(forward_early inverse_early inverse_no_word forward_swap forward_no_bypass inverse_no_bypass
            inverse_held_read held_swap inverse_no_clear inverse_late_clear)
fi

build=build/release
mkdir -p "$build"
passed=0
failed=0
for variant in "${variants[@]}"; do
  dir=$build/$variant
  mkdir -p "$dir"
  source=${file[$variant]}
  copy=$dir/$(basename "$source")
  sed "${edits[$variant]}" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "$variant: FAIL (the edit matched nothing)"
    failed=$((failed + 1))
    continue
  fi
  sed "s|^$source\$|$copy|" tb/files.f > "$dir/files.f"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module rdo_lane_tb -f "$dir/files.f" --Mdir "$dir/obj" -o rdo_lane_tb > "$dir/build.log" 2>&1; then
    echo "$variant: FAIL (build, see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  plusargs=${run[$variant]:-+test=workload}
  timeout 600 "$dir/obj/rdo_lane_tb" $plusargs +period_ns=0.741 > "$dir/bench.log" 2>&1
  if grep -q "${expect[$variant]}" "$dir/bench.log"; then
    echo "$variant: failed as it should in $plusargs ($(grep -c "${expect[$variant]}" "$dir/bench.log") x '${expect[$variant]}')"
    passed=$((passed + 1))
  else
    echo "$variant: FAIL (no '${expect[$variant]}' in $dir/bench.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
