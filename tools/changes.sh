#!/bin/bash
# usage: changes.sh NAME BOUNDARY equivalent|different PATCH|- SECONDS FILE..
set -u
name=$1
boundary=$2
expect=$3
patch=$4
seconds=$5
shift 5
root=$(pwd)
cases=$root/tests/cases/power_proofs
work=$(realpath -m build)/synth_work/changes/$name
liberty=$(realpath build/kit/sg13g2_stdcell_slow_1p08V_125C.lib)
rm -rf "$work"
mkdir -p "$work/out" "$work/gold" "$work/gate"

# release 2.1's RTL and this tree's, with the bad case's patch where given
cp -r rtl "$work/gold/" && cp -r rtl "$work/gate/" || exit 1
patch -s -p1 -d "$work/gold" -i "$cases/release_2_1.patch" || { echo "$name: release patch does not apply"; exit 1; }
if [ "$patch" != - ]; then
  patch -s -p1 -d "$work/gate" -i "$root/$patch" || { echo "$name: $patch does not apply"; exit 1; }
fi
gold_files=$(for file in "$@"; do printf "%s " "$work/gold/rtl/$file"; done)
gate_files=$(for file in "$@"; do printf "%s " "$work/gate/rtl/$file"; done)

gatesyn ref --top "${boundary}_boundary" --lib "$liberty" -o "$work/out/ref.v" --findings "$work/out/findings.txt" \
  $gold_files "$cases/${boundary}_2_1.sv" > "$work/ref.log" 2>&1 || { echo "$name: reference failed, log $work/ref.log"; exit 1; }
gatesyn --top "${boundary}_boundary" --lib "$liberty" --same-polarity --threads 4 -o "$work/out/net.v" \
  $gate_files "$cases/${boundary}_2_2.sv" > "$work/synth.log" 2>&1 || { echo "$name: synthesis failed, log $work/synth.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['out/ref.v', 'out/ref.v.boxes']
  - ['out/net.v', 'out/ref.v.boxes']
verilog_design1_top: '${boundary}_boundary'
verilog_design2_top: '${boundary}_boundary'
liberty_files: ['$liberty']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['clk']
budget_wall_s: $seconds
threads: 4
JOB
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1)
status=$?
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  *) verdict="no answer (exit $status)" ;;
esac
echo "$name: $verdict, log $work/eqcheck.log"
[ "$verdict" = "$expect" ]
