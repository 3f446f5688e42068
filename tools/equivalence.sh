#!/bin/bash
# Netlist equivalence

set -euo pipefail

top=$1
sources=$2
netlist=$3
macros=$4
clocks=$5
stages=$6
work=$(realpath -m "$7")
threads=$8
options=${9:-}

# Read the options
gates_as_enables=no
netlist_reference=no
strict_x=no
box_words=()
for option in $options; do
  case $option in
    gates=enables) gates_as_enables=yes ;;
    reference=netlist) netlist_reference=yes ;;
    x=strict) strict_x=yes ;;
    box=?*) box_words+=(--blackbox "${option#box=}") ;;
    *) echo "Unknown option $option"; exit 1 ;;
  esac
done

# Start a clean work folder
# The checker refuses paths through links and inputs beside its job, so it runs in the real
# folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"

# Collect the SS libraries, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# Copy a netlist with scan_out as an inner wire
inner_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PY
}

# Take a gate netlist as the reference as it is, or write the reference from the RTL
if [ $netlist_reference = yes ]; then
  echo "Copying the reference netlist with scan_out as an inner wire"
  inner_scan_out "$sources" "$work/in/ref.v"
  : > "$work/in/findings.txt"
  : > "$work/in/ref.v.boxes"
  reference="the reference netlist"
else
  echo "Writing the reference without scan outputs"
  gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
  reference="its RTL"
fi

echo "Copying the netlist with scan_out as an inner wire"
inner_scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Let an x of the reference match any value where the reference has one, unless held strict
golden_x=free
if [ $strict_x = no ] && grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Take each clock gate as the enable of its flops only when asked
gate_rule=(-e '/^clock_gates:/d')
if [ $gates_as_enables = yes ]; then
  gate_rule=()
fi

# Fill in the job
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" "${gate_rule[@]}" \
  "$(dirname "$0")/equivalence_job.yaml.in" > "$work/job.yaml"

echo "Proving $top equal to $reference"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
exit $status
