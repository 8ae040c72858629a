#!/bin/sh
# Top-level smoke run against the reference model, under Verilator and Poppy.
# LANES, SCENARIO (basic, adapt or reset), SAMPLES and SEED select the run.
root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-2}
scenario=${SCENARIO:-basic}
build=$root/build/datapath/smoke_$scenario$lanes
mkdir -p "$build/verilator" "$build/poppy"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 "$root/tests/unit/datapath/smoke_stimulus.py" "$build" "${SAMPLES:-1700}" "${SEED:-1}" "$lanes" || exit 1
sources="$(cd "$root" && sed "s|^|$root/|" rtl/files.f) $root/sim/fakeram_256x128.v $root/sim/fakeram_256x64.v $root/sim/fakeregfile_64x64.v"
bench=$root/tests/unit/datapath/tb_smoke.sv
status=0

cp "$build"/smoke_*.txt "$build/verilator/"
if verilator --binary --timing -j 2 --build-jobs 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --timescale 1ps/1ps -GLANES="$lanes" --top-module tb_smoke -Mdir "$build/verilator/obj" \
     $sources "$bench" -v "$cells" > "$build/verilator/build.log" 2>&1; then
  "$build/verilator/obj/Vtb_smoke" +folder="$build/verilator" +scenario="$scenario" > "$build/verilator/run.log" 2>&1 || status=1
  grep -E "smoke|rror" "$build/verilator/run.log" | head -20
  python3 "$root/tests/unit/datapath/smoke_check.py" "$build/verilator" "$lanes" || status=1
else
  tail -30 "$build/verilator/build.log"
  status=1
fi

cp "$build"/smoke_*.txt "$build/poppy/"
(cd "$build/poppy" && poppy sim $sources "$bench" -v "$cells" --top tb_smoke -G LANES="$lanes" \
   +folder="$build/poppy" +scenario="$scenario" > run.log 2>&1) || status=1
grep -E "smoke|rror" "$build/poppy/run.log" | head -20
python3 "$root/tests/unit/datapath/smoke_check.py" "$build/poppy" "$lanes" || status=1
[ $status -eq 0 ] && echo "smoke $scenario LANES=$lanes: passed" || echo "smoke $scenario LANES=$lanes: failed"
exit $status
