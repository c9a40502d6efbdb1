#!/bin/bash
# stage_times.sh BUILD_DIR: each stage's output time and the minutes since the
# stage before it, which is its wall time when make ran the stages in a row
set -u
build=${1:-build/hsr}
previous=""
for stamp in $(ls -tr "$build"/*.inputs); do
    stage=$(basename "$stamp" .inputs)
    output=$(ls -t "$build"/"$stage".{odb,v,gds} 2>/dev/null | head -1)
    if [ -z "$output" ]; then
        printf "%-14s %s\n" "$stage" "no output"
        continue
    fi
    end=$(stat -c %Y "$output")
    start=${previous:-$(stat -c %Y "$stamp")}
    printf "%-14s %s  %4d min\n" "$stage" "$(date -u -d @"$end" '+%Y-%m-%d %H:%M')" $(( (end - start) / 60 ))
    previous=$end
done
