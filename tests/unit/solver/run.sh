#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
build=${BUILD_DIR:-$here/../../../build/unit/solver}
seed=${SEED:-7}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"
cd "$build"

# The macro models print every access unless VERBOSE is cleared
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$srams/$macro.v" > "$macro.v"
done

options=(--binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style)
library=("$rtl/dfb_clock_gate.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
status=0

# FMA
mkdir -p fma
(cd fma && python3 "$here/gen_fma.py" 150000 "$seed")
verilator "${options[@]}" --Mdir obj_fma --top-module tb_fma "$here/tb_fma.sv" "$rtl/dfb_fma.sv" "${library[@]}" -o sim > fma.log 2>&1
(cd fma && ../obj_fma/sim) | tee -a fma.log | grep "FMA test"
grep -q "FMA test: .* 0 errors" fma.log || status=1

# CONVERTERS
mkdir -p convert
(cd convert && python3 "$here/gen_convert.py")
verilator "${options[@]}" --Mdir obj_convert --top-module tb_convert "$here/tb_convert.sv" "$rtl/dfb_itof.sv" \
    "$rtl/dfb_ftox.sv" "${library[@]}" -o sim > convert.log 2>&1
(cd convert && ../obj_convert/sim) | tee -a convert.log | grep "Converter test"
grep -q "Converter test: .* 0 errors" convert.log || status=1

# SOLVER BANKS
mkdir -p banks
(cd banks && python3 "$here/gen_banks.py" "$seed")
verilator "${options[@]}" -Wno-MULTIDRIVEN --Mdir obj_solver --top-module tb_solver "$here/tb_solver.sv" \
    "$rtl/dfb_solver.sv" "$rtl/dfb_solver_seq.sv" "$rtl/dfb_solver_regfile.sv" "$rtl/dfb_fma.sv" "$rtl/dfb_itof.sv" \
    "$rtl/dfb_ftox.sv" "$rtl/dfb_rsqrt_seed.sv" "$rtl/dfb_sram_256.sv" "$rtl/dfb_sram_512.sv" \
    sky130_sram_1kbyte_1rw1r_32x256_8.v sky130_sram_2kbyte_1rw1r_32x512_8.v "${library[@]}" -o sim > solver.log 2>&1
(cd banks && ../obj_solver/sim > sim.log 2>&1 && python3 "$here/check_banks.py" sim.log) | tee banks.log
grep -q "RESULT PASS" banks.log || status=1

exit $status
