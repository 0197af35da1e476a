#!/bin/bash
# usage: prove_mutant.sh UNIT PATCH equivalent|different SECONDS
# An undecided proof or a time-out fails, whatever was expected.
set -u
unit=$1
patch=$2
expect=$3
seconds=$4

name=$(basename "$patch" .patch)
folder=build/formal/$name
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"
cp -r rtl "$folder/gold/"
cp -r rtl "$folder/gate/"
patch -s -p1 -d "$folder/gate" < "$patch" || { echo "$name: patch does not apply"; exit 1; }

# sources of each unit
case $unit in
  area_pilot)
    files="rtl/area_est/gold_jump_pkg.sv rtl/area_est/area_gold.sv rtl/area_est/area_pilot.sv"
    ;;
  *) echo "$name: unknown unit $unit"; exit 1 ;;
esac

for side in gold gate; do
  sources=$(for file in $files; do printf '%s ' "$folder/$side/$file"; done)
  yosys -q -l "$folder/$side.log" -p "
    read_slang $sources --top $unit
    hierarchy -top $unit
    proc
    memory
    flatten
    opt_clean
    rename $unit $side
    write_rtlil $folder/$side.il" || { echo "$name: $side does not read, log $folder/$side.log"; exit 1; }
done

# miter of the two, every clock and latch sampled on one global clock
yosys -q -l "$folder/miter.log" -p "
  read_rtlil $folder/gold.il
  read_rtlil $folder/gate.il
  miter -equiv -flatten -ignore_gold_x gold gate miter
  hierarchy -top miter
  setundef -zero -init
  simplemap
  memory_nordff
  clk2fflogic
  opt_clean
  formalff -setundef -clk2ff -ff2anyinit
  setundef -undriven -anyseq
  opt -full
  techmap
  opt -fast
  formalff -clk2ff -ff2anyinit
  simplemap
  dffunmap
  aigmap
  opt_clean
  write_aiger -I -B -zinit -no-startoffset $folder/miter.aig" 2> /dev/null \
  || { echo "$name: no miter, log $folder/miter.log"; exit 1; }

# register correspondence, induction and interpolation
timeout "$seconds" yosys-abc -c "read_aiger $folder/miter.aig; fold; strash; print_stats; dprove -v" \
  > "$folder/prove.log" 2>&1
status=$?
verdict=undecided
if grep -q 'Networks are equivalent' "$folder/prove.log"; then
  verdict=equivalent
elif grep -qi 'Networks are NOT EQUIVALENT\|Networks are not equivalent' "$folder/prove.log"; then
  verdict=different
elif [ $status -eq 124 ]; then
  verdict="undecided after $seconds s"
fi
line=$(grep -m 1 -i 'Networks are\|asserted in frame' "$folder/prove.log")
echo "$name ($unit): $verdict${line:+, $line}"
[ "$verdict" = "$expect" ]
