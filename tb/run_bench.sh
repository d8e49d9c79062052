#!/bin/sh
# ============================================================================
# run_bench.sh  Build the testbench with Verilator and run it
# ============================================================================

set -e
cd "$(dirname "$0")/.."

OUT=${OUT:-build/tb}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-0.909}
RUNS=${*:-"workload backpressure reset_core,clear_resets reset_axil,reset_writes registers,clear_channels cadence32,clear_lock32
           cadence22,clear_lock22 edges,clear_taken texture,taken_tiles errors,taken_resets irq,clear_edges config,clear_idle,film_start"}

# Package first, top last, models and bench after the RTL
RTL=${RTL:-rtl}
RTL_UNITS=$(ls "$RTL"/*.sv | grep -v -e '/mcdi_pkg\.sv$' -e '/mcdi\.sv$' || true)
FILES="$RTL/mcdi_pkg.sv $RTL_UNITS $RTL/mcdi.sv $(ls tb/models/*.sv) tb/mcdi_tb.sv"

mkdir -p "$OUT"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$JOBS" --top-module mcdi_tb ${VFLAGS:-} \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$OUT/obj" -o mcdi_tb $FILES > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }

# BUILD_ONLY=1 stops after the build (make throughput runs its own cases)
[ -z "${BUILD_ONLY:-}" ] || exit 0

STATUS=0
for RUN in $RUNS; do
    LOG="$OUT/$RUN.log"
    "$OUT/obj/mcdi_tb" +verilator+seed+1 "+test=$RUN" "+period_ns=$PERIOD_NS" > "$LOG" 2>&1 || true
    VERDICT=$(grep -E '^BENCH (PASS|FAIL)' "$LOG" | tail -1)
    SECONDS_CPU=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$LOG")
    FIGURES=$(grep '^FIGURE' "$LOG" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-30s %6s s  %s  %s\n' "$RUN" "${SECONDS_CPU:-?}" "${VERDICT:-no verdict}" "$FIGURES"
    case "$VERDICT" in
        "BENCH PASS") ;;
        *) STATUS=1 ;;
    esac
done
exit $STATUS
