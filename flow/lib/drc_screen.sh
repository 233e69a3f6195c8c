#!/bin/sh
# lists the windows that sign-off's DRC would draw for each seed (default: the draw without --seed): the run
# is started, and stopped once it has cut its window files and before the deck runs on them
set -u

config=$1
out=$2
shift 2
mkdir -p "$out"

for seed in "$@"; do
    folder=$out/seed-$seed
    draw="--seed $seed"
    [ "$seed" = default ] && draw=
    setsid signoff run "$config" --only drc $draw --out "$folder" -j 1 > "$folder.log" 2>&1 &
    leader=$!
    count=-1
    steady=0
    while [ $steady -lt 4 ]; do
        sleep 5
        if ! kill -0 $leader 2> /dev/null; then
            echo "seed $seed: the run ended before the deck started, see $folder.log"
            exit 1
        fi
        now=$(ls "$folder"/drc/window*.gds 2> /dev/null | wc -l)
        started=$(ls "$folder"/drc/window*.log.cmd 2> /dev/null | wc -l)
        if [ "$now" -gt 0 ] && [ "$now" -eq "$count" ] && [ "$started" -gt 0 ]; then
            steady=$((steady + 1))
        else
            steady=0
        fi
        count=$now
    done
    /bin/kill -s TERM -- -$leader 2> /dev/null
    wait $leader 2> /dev/null
    echo "seed $seed: $count window files"
done
