#!/bin/bash
# Testbench runs in the simulator
set -uo pipefail

# Take the runs from a list of known misses with --misses FILE
misses=
if [ "${1:-}" = "--misses" ]; then
  misses=$2
  shift 2
fi

design=$1
work=$2
mkdir -p "$work"

# Read the file lists and runs from the design description
eval "$(python3 - "$design" <<'PY'
import glob, json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = [f for pattern in design["files"] + bench["files"] for f in sorted(glob.glob(pattern))]
period = design["clocks"][0]["period_ns"]
print("files=(%s)" % " ".join(shlex.quote(f) for f in files))
print("runs=(%s)" % " ".join(shlex.quote(r) for r in bench["plusargs"]))
print("top=%s" % shlex.quote(bench["top"]))
print("period=%s" % period)
PY
)"

# Swap in the known misses and report each as still failing or passing now. A miss's report
# quotes its first ERROR line, which the default pattern does not match.
pass_word="pass"
fail_word="FAIL"
fail_pattern='BENCH FAIL|[Ee]rror'
if [ -n "$misses" ]; then
  [ -r "$misses" ] || { echo "cannot read $misses"; exit 1; }
  mapfile -t runs < <(grep -v -e '^#' -e '^\s*$' "$misses")
  pass_word="passes now"
  fail_word="still fails"
  fail_pattern="ERROR|$fail_pattern"
fi

# Add the macro and kit cell models
printf '%s\n' "${files[@]}" tb/models/*.sv > "$work/files.f"

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  echo "-- $top $run"
  start=$(date +%s)
  poppy sim -f "$work/files.f" --timescale 1ns/1ps --top "$top" $run +period_ns=$period > "$work/$name.log" 2> "$work/$name.err"
  status=$?
  last=$(grep -v '^\s*$' "$work/$name.log" | tail -1)
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/$name.log"; then
    echo "   $pass_word in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "   $fail_word in ${seconds} s (exit $status): $(grep -m1 -E "$fail_pattern" "$work/$name.log")"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
