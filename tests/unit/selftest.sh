#!/bin/sh
# every planted copy in tests/unit/faults must fail the runs written for it
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit-selftest}
status=0

rm -rf "$out"

# a copy of the sources with one fault, run on the named benches
plant() {
    name=$1
    shift
    copy=$out/$name/copy
    mkdir -p "$copy/tests" "$copy/tb"
    cp -r "$root/rtl" "$root/model" "$root/design.json" "$copy/"
    cp -r "$root/tests/unit" "$root/tests/gen_cases.py" "$copy/tests/"
    cp -r "$root/tb/sram" "$copy/tb/"
    patch -s -p1 -d "$copy" < "$root/tests/unit/faults/$name.patch"

    # the run fails as a whole, so each run is judged by its own log
    UNIT_JOBS=2 "$copy/tests/unit/run.sh" "$out/$name" "$@" > "$out/$name/unit.log" 2>&1 || true
}

# two copies at a time, each building on two threads
{
    plant late_read engine poison
    plant clean_valid0_only engine
} &
first=$!
{
    plant converged_not_reset engine
    plant clean_valid1_only engine
    plant converged_iteration_ahead engine
    plant ready_not_early reset
} &
second=$!
wait $first $second || true
for name in late_read converged_not_reset clean_valid0_only clean_valid1_only converged_iteration_ahead ready_not_early; do
    echo "== $name"
    cat "$out/$name/unit.log"
done

passes() {
    grep -q '^engine: [0-9]* passed, 0 failed$' "$out/$1/$2.log"
}

fails() {
    grep -q '^engine: [0-9]* passed, [1-9][0-9]* failed$' "$out/$1/$2.log"
}

miss() {
    echo "$*"
    status=1
}

# the poisoned macro models must catch a read register that takes its word a cycle late
for log in stream stalls; do
    passes late_read/engine "$log" \
        || miss "the $log run with the holding macro models fails on the late read, so the fault no longer shows the weakness"
    if ! grep -q '^beat [0-9]* (frame' "$out/late_read/engine_poison/$log.log" || ! fails late_read/engine_poison "$log"; then
        miss "the $log run with the poisoned macro models passes the late read"
    fi
done

# A converged register that ignores the reset must fail the register probe. Every beat still
# matches, because start_frame clears the register before any status word takes it.
for cycle in 700 1300; do
    log=$out/converged_not_reset/engine/converged_reset_$cycle.log
    grep -q '^stale converged register' "$log" && fails converged_not_reset/engine "converged_reset_$cycle" \
        || miss "the reset at cycle $cycle passes a converged register that ignores the reset"
    if grep -q '^beat \|^extra beat' "$log"; then
        miss "a beat after the reset at cycle $cycle shows the stale converged register, so the ports can see it"
    fi
done

# A clean rule that reads valid0 alone must fail the forced entries. The real solver never sets valid1
# without valid0, so the converged family passes it.
for kind in row column; do
    if ! grep -q '^beat [0-9]* (frame' "$out/clean_valid0_only/engine/dirty_$kind.log" \
            || ! fails clean_valid0_only/engine "dirty_$kind"; then
        miss "the forced $kind entry passes a clean rule that reads valid0 alone"
    fi
done
passes clean_valid0_only/engine converged \
    || miss "the converged family fails a clean rule that reads valid0 alone, so the solver now gives valid1 alone"

# a clean rule that reads valid1 alone takes the parity-only correction as clean
fails clean_valid1_only/engine converged || miss "the converged family passes a clean rule that reads valid1 alone"

# The field one iteration ahead must fail the converged family. The other frames all report 0, so
# they pass it.
for log in converged converged_stalls; do
    fails converged_iteration_ahead/engine "$log" || miss "the $log run passes the field one iteration ahead"
done
for log in stream stalls; do
    passes converged_iteration_ahead/engine "$log" \
        || miss "the $log run fails the field one iteration ahead, so its frames no longer all report 0"
done

# ready cleared by the ingress's own reset alone must fail the short reset patterns
if ! grep -q '^reset: pattern .*llr_ready high in the cycle before a reset edge' "$out/ready_not_early/reset/run.log" \
        || ! grep -q '^reset: [0-9]* passed, [1-9][0-9]* failed$' "$out/ready_not_early/reset/run.log"; then
    miss "the reset patterns pass a ready that only the ingress's own reset clears"
fi

if [ $status -eq 0 ]; then
    echo "every planted copy fails the runs written for it, and passes the others as expected"
fi
exit $status
