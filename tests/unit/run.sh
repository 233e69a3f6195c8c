#!/bin/sh
# unit tests of the decode engine
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
jobs=${UNIT_JOBS:-3}
mkdir -p "$out"

# benches to run, all by default
[ $# -gt 0 ] && shift
groups=${*:-solver lane engine poison count reset}

wanted() {
    case " $groups " in
        *" $1 "*) return 0 ;;
    esac
    return 1
}

rtl=$root/rtl
unit=$root/tests/unit
status=0

# a folder named bench_variant builds that bench with other sources
build() {
    name=$1
    bench=${name%%_*}
    shift
    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal --Mdir "$out/$name" \
            --top-module "${bench}_tb" -o "${bench}_tb" "$@" "$unit/${bench}_tb.sv" \
            > "$out/$name/build.log" 2>&1; then
        echo "$name: build failed, see $out/$name/build.log"
        status=1
        return 1
    fi
}

run() {
    name=$1
    log=$2
    bench=${name%%_*}
    shift 2
    if ! "$out/$name/${bench}_tb" "$@" > "$out/$name/$log.log" 2>&1; then
        status=1
    fi
    grep -E '^(solver|lane|engine|count|reset|mismatch|beat|extra|converged|stale)' "$out/$name/$log.log" \
        | sed "s/^$bench:/$name:/" || true
}

if wanted solver && build solver "$rtl/cf_pkg.sv" "$rtl/cf_bch_solver.sv"; then
    run solver run
fi

if wanted lane && build lane "$rtl/cf_pkg.sv" "$rtl/cf_lane.sv" "$rtl/cf_clock_gate.sv" "$unit/ICGx1_ASAP7_75t_R.sv"; then
    run lane run
fi

# the whole block against the reference model
vectors=$out/vectors
mkdir -p "$vectors"
python3 "$unit/engine_frames.py" "$vectors"
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
    # a patched copy's design.json counts its paths from the project root
    sources="$sources $root/rtl/${file##*rtl/}"
done

# shellcheck disable=SC2086
if wanted engine && build engine $sources "$root/tb/sram/fakeram_256x128.sv" "$root/tb/sram/fakeram_256x64.sv" \
        "$unit/ICGx1_ASAP7_75t_R.sv"; then
    run engine stream +in="$vectors/stream_in.hex" +out="$vectors/stream_out.hex"
    run engine stalls +in="$vectors/stream_in.hex" +out="$vectors/stream_out.hex" +stall=50
    for cycle in 300 700 1000; do
        run engine "reset_$cycle" +in="$vectors/reset_in.hex" +out="$vectors/reset_out.hex" \
            +reset_at="$cycle" +resume=256
    done

    # the converged family, a reset after the field is set, and entries the solver never gives
    run engine converged +in="$vectors/converged_in.hex" +out="$vectors/converged_out.hex"
    run engine converged_stalls +in="$vectors/converged_in.hex" +out="$vectors/converged_out.hex" +stall=50
    for cycle in 700 1300; do
        run engine "converged_reset_$cycle" +in="$vectors/converged_reset_in.hex" \
            +out="$vectors/converged_reset_out.hex" +reset_at="$cycle" +resume=256 +reset_converged=1
    done
    for kind in row column; do
        run engine "dirty_$kind" +in="$vectors/dirty_in.hex" +out="$vectors/dirty_out.hex" +dirty="$kind"
    done
fi

# The macro models of this build give a read word only in the cycle after the read and
# random data in every other cycle, where the real macros hold their last word. A register
# that takes a macro's output in any other cycle then breaks the frames.
poison=$unit/poison_sram
# shellcheck disable=SC2086
if wanted poison && build engine_poison $sources "$poison/fakeram_256x128.sv" "$poison/fakeram_256x64.sv" \
        "$unit/ICGx1_ASAP7_75t_R.sv"; then
    run engine_poison stream +in="$vectors/stream_in.hex" +out="$vectors/stream_out.hex"
    run engine_poison stalls +in="$vectors/stream_in.hex" +out="$vectors/stream_out.hex" +stall=50
    for cycle in 300 700 1000; do
        run engine_poison "reset_$cycle" +in="$vectors/reset_in.hex" +out="$vectors/reset_out.hex" \
            +reset_at="$cycle" +resume=256
    done
fi

# shellcheck disable=SC2086
if wanted count && build count $sources "$root/tb/sram/fakeram_256x128.sv" "$root/tb/sram/fakeram_256x64.sv" \
        "$unit/ICGx1_ASAP7_75t_R.sv"; then
    run count run
fi

# rst_n sampled low, high and low again, and other short patterns, with a beat always offered
# shellcheck disable=SC2086
if wanted reset && build reset $sources "$root/tb/sram/fakeram_256x128.sv" "$root/tb/sram/fakeram_256x64.sv" \
        "$unit/ICGx1_ASAP7_75t_R.sv"; then
    run reset run
fi

exit $status
