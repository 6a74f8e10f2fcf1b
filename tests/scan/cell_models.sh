#!/bin/bash
set -euo pipefail

out_dir=$1
kit_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir/cells"
list=$out_dir/cells.f
: > "$list"

# The kit models the R flavour only. The L and SL cells have the same function, so copies under their names
# serve. The primitives stay shared, because each file defines them behind the same guards.
for model in "$kit_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
  echo "$model" >> "$list"
  for flavour in L SL; do
    copy=$out_dir/cells/$(basename "$model" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    echo "$copy" >> "$list"
  done
done

# taps, fillers and decaps, for netlists written with them
physical=$out_dir/cells/physical.v
awk '/^MACRO / { name = $2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name "; endmodule" }' \
  "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef > "$physical"
echo "$physical" >> "$list"
