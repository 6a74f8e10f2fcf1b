#!/bin/bash
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "$1")
input=$(realpath "$2")
shift 2
mkdir -p "$work"

netlist=$work/netlist.v
case "$input" in
  *.odb)
    cp "$input" "$work/input.odb"
    DATABASE=$work/input.odb NETLIST=$netlist laypnr -exit -no_init -no_splash -threads 4 \
      "$root/tests/scan/netlist.tcl" > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
    ;;
  *)
    [ "$input" -ef "$netlist" ] || cp "$input" "$netlist"
    ;;
esac

"$root/tests/scan/cell_models.sh" "$work"

# registers and memories start unknown: no random or zero start
cd "$root"
status=0
poppy sim -f "$work/cells.f" "$netlist" models/fakeregfile_128x64.sv models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv "${XPROP_BENCH:-tests/xprop/xprop_tb.sv}" -nospecify --top xprop_tb --threads 4 "$@" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^\[[0-9]+\] [a-z0-9]|unknown in|^XPROP' "$work/sim.log" | grep -v 'ERROR' || true
if [ $status -ne 0 ] || ! grep -qx 'XPROP PASS' "$work/sim.log"; then
  grep -m 10 'ERROR' "$work/sim.log" || true
  echo "four-state simulation failed, see $work/sim.log"
  exit 1
fi
