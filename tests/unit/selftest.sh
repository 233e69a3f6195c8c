#!/bin/sh
# the poisoned macro models must catch a read register that takes its word a cycle late
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit-selftest}
copy=$out/copy

rm -rf "$out"
mkdir -p "$copy/tests" "$copy/tb"
cp -r "$root/rtl" "$root/model" "$root/design.json" "$copy/"
cp -r "$root/tests/unit" "$copy/tests/"
cp -r "$root/tb/sram" "$copy/tb/"
patch -s -p1 -d "$copy" < "$root/tests/unit/faults/late_read.patch"

# the run fails as a whole, so each run is judged by its own log
"$copy/tests/unit/run.sh" "$out/unit" > "$out/unit.log" 2>&1 || true
cat "$out/unit.log"

status=0
for log in stream stalls; do
    if ! grep -q '^engine: [0-9]* passed, 0 failed$' "$out/unit/engine/$log.log"; then
        echo "the $log run with the holding macro models fails on the late read, so the fault no longer shows the weakness"
        status=1
    fi
    if ! grep -q '^beat [0-9]* (frame' "$out/unit/engine_poison/$log.log" \
            || ! grep -q '^engine: [0-9]* passed, [1-9][0-9]* failed$' "$out/unit/engine_poison/$log.log"; then
        echo "the $log run with the poisoned macro models passes the late read"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "the poisoned macro models reject the late read as expected, and the holding ones pass it"
fi
exit $status
