#!/bin/sh
# One ECO round (flow/eco.tcl) in the folder $BUILD_DIR/$ECO_STAGE, with the
# OpenROAD command given as arguments. The round ends with status 3 where the
# resizer cannot rebuild a changed net's tree from the global routes
# (RSZ-0074); it has then named the net in treeless_nets.txt in its folder,
# and it runs again from its input database, routing every net so named
# globally again before its edits. Up to five runs; any other failure ends
# the round at once.
set -u
list="$BUILD_DIR/$ECO_STAGE/treeless_nets.txt"
mkdir -p "$BUILD_DIR/$ECO_STAGE"
rm -f "$list"
run=1
while :; do
    echo "ECO round $ECO_STAGE: run $run"
    "$@" flow/eco.tcl
    status=$?
    if [ "$status" -eq 0 ]; then
        break
    fi
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    if [ "$run" -ge 5 ]; then
        echo "ECO round $ECO_STAGE: $run runs stopped on nets without a tree from their global routes:" $(cat "$list")
        exit 1
    fi
    run=$((run + 1))
done

