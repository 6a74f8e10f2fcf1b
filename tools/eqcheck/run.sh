#!/bin/bash
set -euo pipefail

here=$(realpath "$(dirname "$0")")
work=$(realpath -m "$1")
database=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in/lib" "$work/out"

# libraries, unpacked
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    for group in SIMPLE AO OA INVBUF; do
        zcat $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > "$work/in/lib/${group}_${vt}_SS.lib"
        libs+=(--lib "$work/in/lib/${group}_${vt}_SS.lib")
    done
    cp $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib "$work/in/lib/SEQ_${vt}_SS.lib"
    libs+=(--lib "$work/in/lib/SEQ_${vt}_SS.lib")
done
for memory in fakeregfile_128x64 fakeram_256x128 fakeram7_64x256; do
    cp "$lib_dir/$memory.lib" "$work/in/lib/"
    libs+=(--lib "$work/in/lib/$memory.lib")
done

# reference from the RTL, without the scan outputs
gatesyn ref --top hoylake_dpd "${libs[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/out/ref.findings" "${rtl[@]}" > "$work/out/ref.log" 2>&1

# placed netlist
ODB=$database NETLIST=$work/in/net.v laypnr -exit -no_init -no_splash "$here/netlist.tcl" > "$work/out/netlist.log" 2>&1

cp -r "$stages" "$work/in/stages"
cp "$here/placed.yaml" "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > out/eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' out/eqcheck.out || tail -5 out/eqcheck.out
exit $status
