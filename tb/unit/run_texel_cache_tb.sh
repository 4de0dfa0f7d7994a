#!/bin/sh
# =============================================================================
# run_texel_cache_tb.sh     build and run the texel cache unit testbench
# =============================================================================

# Usage: tb/unit/run_texel_cache_tb.sh [first_seed [last_seed]]
# BUILD_DIR, THREADS and JOBS override the defaults below.

set -e
cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-build/unit/texel_cache}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
TESTS="smoke random frames r1 r2 r3 r4 r5 keep hit_latency line_walk"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p $BUILD_DIR/obj $BUILD_DIR/logs
verilator --binary --timing -j ${THREADS:-4} --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --x-initial unique --x-assign unique \
  -Mdir $BUILD_DIR/obj --top-module dve_texel_cache_tb -o dve_texel_cache_tb \
  rtl/dve_cache_pkg.sv rtl/dve_cache_queue.sv rtl/dve_cache_tag_queue.sv rtl/dve_cache_probe.sv \
  rtl/dve_cache_store.sv rtl/dve_cache_texel_read.sv rtl/dve_cache_fill_queue.sv \
  rtl/dve_texel_cache.sv rtl/dve_sram_2p_256x32.sv rtl/dve_clock_gate.sv \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  tb/unit/dve_texel_cache_tb.sv > $BUILD_DIR/build.log 2>&1 || { tail -40 $BUILD_DIR/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs, every test over each seed
# -----------------------------------------------------------------------------

rm -f $BUILD_DIR/logs/*.log
for seed in $(seq ${1:-1} ${2:-${1:-1}}); do
  for test in $TESTS; do
    echo "$test $seed"
  done
done | xargs -P ${JOBS:-4} -n 2 sh -c \
  "$BUILD_DIR/obj/dve_texel_cache_tb +test=\$0 +verilator+rand+reset+2 +verilator+seed+\$1 > $BUILD_DIR/logs/\$0_\$1.log 2>&1 || true"

# A run without a verdict line counts as a failure
status=0
for log in $BUILD_DIR/logs/*.log; do
  if ! grep -q "^BENCH PASS" $log; then
    echo "FAIL $(basename $log .log): $(grep -h "^BENCH\|^ERROR\|Assertion" $log | head -3)"
    status=1
  fi
done
grep -h "^BENCH" $BUILD_DIR/logs/*.log | cut -d' ' -f1-2 | sort | uniq -c
exit $status
