#!/bin/sh
# Memory self-test bench on the whole block, under Verilator and Poppy, for LANES (default 1 and 2)
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="$(sed "s|^|$root/|" "$root/rtl/files.f") $root/sim/fakeram_256x128.v $root/sim/fakeram_256x64.v $root/sim/fakeregfile_64x64.v"
bench=$root/tests/unit/mbist/tb_mbist.sv
status=0

for lanes in ${LANES:-1 2}; do
  build=$root/build/rtl/mbist$lanes
  mkdir -p "$build/verilator" "$build/poppy"
  rm -f "$build/verilator/run.log" "$build/poppy/run.log"

  if verilator --binary --timing -j 2 --build-jobs 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ps/1ps -GLANES="$lanes" --top-module tb_mbist -Mdir "$build/verilator/obj" \
       $sources "$bench" -v "$cells" > "$build/verilator/build.log" 2>&1; then
    "$build/verilator/obj/Vtb_mbist" > "$build/verilator/run.log" 2>&1 || status=1
  else
    tail -30 "$build/verilator/build.log"
    status=1
  fi
  grep -E "mbist|rror" "$build/verilator/run.log" | head -20
  grep -q "PASS tb_mbist" "$build/verilator/run.log" || status=1

  (cd "$build/poppy" && poppy sim $sources "$bench" -v "$cells" --top tb_mbist -G LANES="$lanes" > run.log 2>&1) || status=1
  grep -E "mbist|rror" "$build/poppy/run.log" | head -20
  grep -q "PASS tb_mbist" "$build/poppy/run.log" || status=1
done

[ $status -eq 0 ] && echo "mbist: passed" || echo "mbist: failed"
exit $status
