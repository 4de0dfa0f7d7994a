#!/usr/bin/env bash
# =============================================================================
# run_datapath.sh           geometry unit bench against model vectors
# =============================================================================
# Usage: tb/unit/run_datapath.sh [seed] [hold_percent] [out_dir]
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
hold=${2:-30}
out=${3:-build/unit/datapath}
mkdir -p "$out"

files=(
  rtl/dve_pkg.sv
  rtl/dve_clock_gate.sv
  tb/unit/sg13g2_slgcp_1.sv
  rtl/dve_prefix_adder.sv
  rtl/dve_add3.sv
  rtl/dve_multiplier.sv
  rtl/dve_delay.sv
  rtl/dve_setup.sv
  rtl/dve_key_ramp.sv
  rtl/dve_sqrt.sv
  rtl/dve_rotation.sv
  rtl/dve_intensity.sv
  rtl/dve_cordic.sv
  rtl/dve_address.sv
  rtl/dve_geometry.sv
  tb/unit/dve_datapath_tb.sv
)

timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH \
  --top-module dve_datapath_tb -Mdir "$out/obj" -o dve_datapath_tb "${files[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

python3 tb/unit/gen_datapath_vectors.py "$seed" "$out/vectors_$seed.hex"

"$out/obj/dve_datapath_tb" +vectors="$out/vectors_$seed.hex" +hold_percent="$hold" | tee "$out/run_$seed.log" | grep -v "^-"
grep -q "^UNIT PASS" "$out/run_$seed.log"
