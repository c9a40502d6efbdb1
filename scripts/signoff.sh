#!/bin/bash
# Rebuilds both levels to GDS and signs them off; a failing step does not stop the rest.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
LOGS=build/signoff_all
rm -rf "$LOGS"
mkdir -p "$LOGS"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$name ok" >> "$LOGS/results"
    else
        echo "$name FAILED" >> "$LOGS/results"
        tail -20 "$LOGS/$name.log"
    fi
}

# Only SIGNOFF PASS counts; OPEN and FAIL both leave the step failed.
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' _ "$@"
    tail -1 "$LOGS/$name.log"
}

# LEVELS
step macro_lib make lib
step pipe_gds make pipe-final pipe-views
signoff_step pipe_signoff signoff/hsr_pipe.toml -j 9 --record
step top_gds make top-gds TOP_PIPE_VIEWS="$PWD/build/hsr_pipe/views"
signoff_step top_signoff signoff/hsr.toml -j 9 --record

# PROJECT CHECKS
step scan_view make scan-view
step scan_shift make scan-sim
step reset_x make reset-sim
step flat_timing make flat-timing
step skew make skew
step slvt_util make slvt-util
step bist make bist-sim-top

# HAND-OFF
step top_views make top-views
step pipe_sdc make pipe-sdc-views
step handoff make handoff HANDOFF_TAP_SEQUENCES=tests/cases/tap_mbist.vec

echo
cat "$LOGS/results"
failed=$(grep -c ' FAILED$' "$LOGS/results")
echo "signoff: $(grep -c ' ok$' "$LOGS/results") passed, $failed failed"
[ "$failed" -eq 0 ]
