#!/bin/bash
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "$1")
input=$(realpath "$2")
shift 2
mkdir -p "$work"

# the database is copied first, because the layout stages rewrite theirs in place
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

python3 "$root/tests/scan/chains.py" "$netlist" "$work"
"$root/tests/scan/cell_models.sh" "$work"

cd "$root"
status=0
poppy sim -f "$work/cells.f" "$netlist" models/fakeregfile_128x64.sv models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv tests/scan/scan_shift_tb.sv +incdir+"$work" -nospecify --top scan_shift_tb \
  --threads 4 "$@" > "$work/sim.log" 2>&1 || status=$?
grep -E '^scan:|^ *[0-9]+ +[0-9]+ +-?[0-9]+ +(yes|no)|^chain|^SCAN' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -qx 'SCAN PASS' "$work/sim.log"; then
  echo "scan shift simulation failed, see $work/sim.log"
  exit 1
fi
