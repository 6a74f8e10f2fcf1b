#!/bin/bash
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "$1")
test=$2
shift 2
mkdir -p "$work"

"$root/tests/scan/cell_models.sh" "$work"

cd "$root"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-design.json}")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "${DESIGN_FILE:-design.json}")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "${DESIGN_FILE:-design.json}")
log=$work/$test.log
threads=${SIM_THREADS:-4}
result=0
poppy sim -f "$work/cells.f" models/fakeregfile_128x64.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
  $rtl $bench "$@" -nospecify --top "$top" --threads "$threads" --build-threads "$threads" +test="$test" \
  > "$log" 2>&1 || result=$?
if [ $result -eq 0 ] && ! grep -q 'BENCH FAIL' "$log" && grep -qx 'BENCH PASS' "$log"; then
  echo "bench $test: pass"
else
  grep -m 10 'ERROR\|BENCH FAIL' "$log" || tail -5 "$log"
  echo "bench $test: failed, see $log"
  exit 1
fi
