#!/bin/sh
# Envelope and basis term units against the reference model, under Verilator and Poppy
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/datapath
mkdir -p "$build"
python3 "$root/tests/unit/datapath/term_vectors.py" "$build" "${VECTORS:-20000}"
sources="$root/rtl/dpd_pkg.sv $root/rtl/envelope_unit.sv $root/rtl/basis_term.sv $root/tests/unit/datapath/tb_basis_term.sv"
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_basis_term -Mdir "$build/obj_basis" $sources > "$build/verilate_basis.log" 2>&1
cd "$build"
./obj_basis/Vtb_basis_term +basis=basis_vectors.txt +envelope=envelope_vectors.txt > verilator_basis.log 2>&1
grep -E "checked|PASS|FAIL" verilator_basis.log
poppy_status=0
poppy sim $sources --top tb_basis_term +basis=basis_vectors.txt +envelope=envelope_vectors.txt > poppy_basis.log 2>&1 || poppy_status=1
grep -E "checked|PASS|FAIL" poppy_basis.log
grep -q "PASS tb_basis_term" verilator_basis.log
grep -q "PASS tb_basis_term" poppy_basis.log
[ $poppy_status -eq 0 ]
