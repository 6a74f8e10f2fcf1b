#!/bin/bash
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "$1")
shift
mkdir -p "$work"

"$root/tests/scan/cell_models.sh" "$work"

cd "$root"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-design.json}")
status=0
for test in "$@"; do
  log=$work/$test.log
  result=0
  poppy sim -f "$work/cells.f" models/fakeregfile_128x64.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
    $rtl "${PROBE_BENCH:-tb/hoylake_dpd_probe_tb.sv}" -nospecify --top hoylake_dpd_probe_tb --threads 4 --build-threads 4 \
    +test="$test" > "$log" 2>&1 || result=$?
  if [ $result -eq 0 ] && ! grep -q 'BENCH FAIL' "$log" && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "probe $test: pass"
  else
    grep -m 10 'ERROR\|BENCH FAIL' "$log" || tail -5 "$log"
    echo "probe $test: failed, see $log"
    status=1
  fi
done
exit $status
