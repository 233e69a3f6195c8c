#!/bin/sh
# unit tests of the decode engine
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
jobs=${UNIT_JOBS:-3}
mkdir -p "$out"

rtl=$root/rtl
unit=$root/tests/unit
status=0

run() {
    name=$1
    shift
    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal --Mdir "$out/$name" \
            --top-module "${name}_tb" -o "${name}_tb" "$@" "$unit/${name}_tb.sv" \
            > "$out/$name/build.log" 2>&1; then
        echo "$name: build failed, see $out/$name/build.log"
        status=1
        return
    fi
    if ! "$out/$name/${name}_tb" > "$out/$name/run.log" 2>&1; then
        status=1
    fi
    grep -E '^(solver|lane|mismatch)' "$out/$name/run.log" || true
}

run solver "$rtl/cf_pkg.sv" "$rtl/cf_bch_solver.sv"
run lane "$rtl/cf_pkg.sv" "$rtl/cf_lane.sv" "$rtl/cf_clock_gate.sv" "$unit/ICGx1_ASAP7_75t_R.sv"

exit $status
