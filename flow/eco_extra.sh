#!/bin/sh
# Further last ECO rounds (flow/eco.tcl) while the last round's own routed
# extraction reads negative setup or hold, up to two, with the OpenROAD
# command given as arguments. A round's resizer gives the nets it changes no
# wire (EST-0027), so a repeater that it adds can leave a violation that only
# the next extraction shows (route-13's last round, 0.254 ns at sign-off).
# Each round before is kept as build/eco3 and build/eco4, and the last one is
# always in build/eco.
set -u
for round in 3 4; do
    summary="$BUILD_DIR/eco/after.rpt"
    setup=$(awk '$1 == "wns" && $2 == "max" {print $3}' "$summary")
    hold=$(awk '$1 == "worst" && $2 == "slack" && $3 == "min" {print $4}' "$summary")
    if [ -z "$setup" ] || [ -z "$hold" ]; then
        echo "ECO: no setup or hold figure in $summary"
        exit 1
    fi
    if awk -v setup="$setup" -v hold="$hold" 'BEGIN {exit !(setup >= 0 && hold >= 0)}'; then
        echo "ECO: the last round reads setup $setup ns and hold $hold ns, no further round"
        exit 0
    fi
    echo "ECO: the last round reads setup $setup ns and hold $hold ns, round $round follows"
    rm -rf "$BUILD_DIR/eco$round"
    mv "$BUILD_DIR/eco" "$BUILD_DIR/eco$round"
    mkdir -p "$BUILD_DIR/eco"
    cp "$BUILD_DIR/eco$round/inputs.sha256" "$BUILD_DIR/eco/"
    ECO_STAGE=eco ECO_CLOCK_EDITS=0 ECO_INPUT=eco$round/dfb.odb ECO_SPEF="$BUILD_DIR/eco$round/slow.spef" \
        flow/eco_round.sh "$@" > "$BUILD_DIR/eco/eco.log" 2>&1 || exit 1
    python3 scripts/spef_check.py "$BUILD_DIR/eco/slow.spef" "$BUILD_DIR/eco/fast.spef" || exit 1
done
summary="$BUILD_DIR/eco/after.rpt"
echo "ECO: after two further rounds the last round reads:"
cat "$summary"
