#!/bin/bash
set -euo pipefail
out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit ships RVT names only, so each threshold voltage gets a renamed
# copy. Flop and latch outputs get 10 ps, so that a register on a deeper
# branch of the zero-delay clock tree never samples its neighbour's new value.
# Icarus refuses ifnone on an edge, and drops path delays anyway, so those
# lines go.
for vt in R L SL; do
  cat "$models"/asap7sc7p5t_*.v "$models"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' \
          -e '/ifnone (\(pos\|neg\)edge/d' \
    > "$out/cells_$vt.v"
done
