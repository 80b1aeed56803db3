#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# illegal.sh : illegal-input run that an RTL check must catch
# -----------------------------------------------------------------------------

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 OUT_DIR RUN MODULE" >&2
  exit 2
fi

out_dir=$1
run=$2
module=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
log="$out_dir/$run.log"
limit=${SIM_TIMEOUT:-600}
mkdir -p "$out_dir"
rm -f "$log"

# The testbench fails such a run on its own, so its verdict is not read. Only
# the simulator's report of a failed check located in MODULE counts, after
# the bench has printed its ILLEGAL INPUT line. Poppy reports an $error or a
# failed assertion as "ERROR: FILE:LINE: text" and runs on, and a $fatal as
# "FATAL: FILE:LINE: text" and stops, exiting 1 in both cases.
status=0
timeout "$limit" "$root/tools/sim/bench.sh" "$out_dir" "$run" > "$out_dir/$run.bench.txt" 2>&1 || status=$?
exit_line=$(sed -n 's/.*BENCH FAIL (exit \([0-9]*\)).*/\1/p' "$out_dir/$run.bench.txt")

if [ "$status" -eq 124 ]; then
  echo "ILLEGAL FAIL $run: no end within $limit s"
  exit 1
fi
if [ ! -s "$log" ]; then
  echo "ILLEGAL FAIL $run: no log, see $out_dir/$run.bench.txt"
  exit 1
fi
if [ -n "$exit_line" ] && [ "$exit_line" -gt 128 ]; then
  echo "ILLEGAL FAIL $run: the simulator ended on signal $((exit_line - 128)), see $log"
  exit 1
fi

report="^(ERROR|FATAL): ([^ ]*/)?$module\\.sv:[0-9]+:"
sent=$(grep -n -m 1 "^ILLEGAL INPUT" "$log" | cut -d: -f1)
first=$(grep -n -m 1 -E "$report" "$log" | cut -d: -f1)
grep -m 1 "^ILLEGAL INPUT" "$log"
if [ -n "$first" ]; then
  sed -n "${first},$((first + 1))p" "$log"
fi

if [ -z "$sent" ]; then
  echo "ILLEGAL FAIL $run: the bench never sent its illegal input, see $log"
  exit 1
fi
if [ -z "$first" ]; then
  echo "ILLEGAL FAIL $run: no failed check in $module, see $log"
  grep -m 3 -E "^(ERROR|FATAL)|BENCH" "$log"
  exit 1
fi
if [ "$first" -lt "$sent" ]; then
  echo "ILLEGAL FAIL $run: the check in $module failed before the illegal input, see $log"
  exit 1
fi
echo "ILLEGAL PASS $run: the check in $module caught the illegal input"
