#!/bin/bash
# Run-time copy of the kit's cell models in all three Vt flavours
set -euo pipefail

models=$1
output=$2
delay=${3:-0.01}

# Registers and latches get a clock-to-output delay. In a zero-delay run a flop
# behind a clock gate sees its clock one delta later than a flop on the port,
# and would take the new value of its scan neighbour instead of the old one.
mkdir -p "$(dirname "$output")"
{
  for flavour in R L SL; do
    for file in "$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v "$models"/empty.v; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #($delay) (\2, \3);/" "$file"
    done
  done
} > "$output.tmp"
grep -q "buf #($delay) (QN, int_fwire_IQN)" "$output.tmp"
mv "$output.tmp" "$output"
