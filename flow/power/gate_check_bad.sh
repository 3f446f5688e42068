#!/usr/bin/env bash
# Clock gate check on bad activity

set -u

if [ $# -ne 3 ]; then
    echo "usage: gate_check_bad.sh RUN_DIR NETLIST WORK" >&2
    exit 2
fi
run=$1
netlist=$2
work=$3
check="$(dirname "$0")/gate_check.py"
activity="$run/activity/activity.tcl"
mkdir -p "$work"

# Pick the first gate in sorted order
gate=$(awk -F'\t' '$2 ~ /^ICG/ {print $1}' "$run/power/instances.tsv" | LC_ALL=C sort | head -n 1)
if [ -z "$gate" ]; then
    echo "gate_check_bad: no clock gate in $run/power/instances.tsv"
    exit 2
fi
echo "gate_check_bad: gate $gate"

# Quote the name as the activity file does
escaped=$(printf '%s' "$gate" | sed 's/[][$\\]/\\&/g')
clock_key="set \"::so::activity($escaped.CLK)\""
gclk_key="set \"::so::activity($escaped.GCLK)\""
clock_value=$(KEY="$clock_key" awk 'index($0, ENVIRON["KEY"] " ") == 1 {sub(/^.*" /, ""); print; exit}' "$activity")
if [ -z "$clock_value" ]; then
    echo "gate_check_bad: no CLK line for $gate in $activity"
    exit 2
fi

# Write one activity copy with the GCLK line replaced
replace() {
    KEY="$gclk_key" VALUE="$2" awk '
        index($0, ENVIRON["KEY"] " ") == 1 {print ENVIRON["KEY"] " " ENVIRON["VALUE"]; found++; next}
        {print}
        END {exit found == 1 ? 0 : 1}' "$activity" > "$work/$1.tcl"
}
if ! replace stuck_on "$clock_value" || ! replace starved "{0 0}"; then
    echo "gate_check_bad: no single GCLK line for $gate in $activity"
    exit 2
fi
echo "gate_check_bad: stuck_on.tcl gives GCLK the CLK activity $clock_value"
echo "gate_check_bad: starved.tcl gives GCLK no toggles"

# Run the check on the unchanged and on both bad inputs
status=0
python3 "$check" "$run" "$netlist" "$work/unchanged.txt" > "$work/unchanged.log"
result=$?
if [ $result -eq 0 ]; then
    echo "gate_check_bad: unchanged input passes"
else
    echo "gate_check_bad: unchanged input exits $result, see $work/unchanged.log"
    status=1
fi
for bad in stuck_on starved; do
    python3 "$check" "$run" "$netlist" "$work/$bad.txt" --activity "$work/$bad.tcl" > "$work/$bad.log"
    result=$?
    reason="enable is stuck on"
    [ $bad = starved ] && reason="starves its bank"
    if [ $result -eq 1 ] && grep -F "  $gate: " "$work/$bad.txt" | grep -qF "$reason"; then
        echo "gate_check_bad: $bad fails as expected"
        grep -F "  $gate: " "$work/$bad.txt" | sed 's/^ */    /'
    else
        echo "gate_check_bad: $bad exits $result without the expected FAIL, see $work/$bad.log"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "gate_check_bad: pass, the check fails on both bad inputs"
else
    echo "gate_check_bad: FAIL"
fi
exit $status
