#!/usr/bin/env bash
# ============================================================================
# full.sh    Full-size place and route over several seeds
# ============================================================================
# usage: flow/full.sh BUILD "SEEDS"
# The first seed of SEEDS is the committed one. Every seed runs and is
# reported even when another fails.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: flow/full.sh BUILD \"SEEDS\""
    exit 1
fi
build=$1
read -r -a seeds <<< "$2"
out=$build/full
netlist=$build/synth/splitter_top.json
status=0

if [ ! -f "$netlist" ] || [ "${#seeds[@]}" -eq 0 ]; then
    echo "full: need $netlist and at least one seed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Place and route, every seed side by side
# ----------------------------------------------------------------------------
# Each seed's exit status goes to pnr.status, which the timing check reads,
# because nextpnr reports a hold violation only through its log and status.
# A seed is stopped after PNR_TIMEOUT seconds, since the static placer's
# strict legaliser can stall on some seeds, and it is then reported failed.
# The release 2.1 netlist needs over 45 minutes of routing on every seed,
# and one seed of the queue output-register netlist routed in 6,550 s.
pnr_timeout=${PNR_TIMEOUT:-14400}

declare -A pids
for seed in "${seeds[@]}"; do
    mkdir -p "$out/seed$seed"
    rm -f "$out/seed$seed/pnr.status"
    (
        timeout "$pnr_timeout" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
            --json "$netlist" \
            --lpf constraints/splitter.lpf \
            --pre-place flow/floorplan.py \
            --placer static \
            --seed "$seed" \
            --report "$out/seed$seed/report.json" \
            --detailed-timing-report \
            --textcfg "$out/seed$seed/splitter_top.config" \
            --write "$out/seed$seed/routed.json" \
            --log "$out/seed$seed/pnr.log" \
            > "$out/seed$seed/pnr.out" 2>&1
        result=$?
        echo "$result" > "$out/seed$seed/pnr.status"
        exit $result
    ) &
    pids[$seed]=$!
done

for seed in "${seeds[@]}"; do
    wait "${pids[$seed]}"
    result=$?
    if [ "$result" -eq 124 ]; then
        echo "full: nextpnr stopped for seed $seed after $pnr_timeout s"
    elif [ "$result" -ne 0 ]; then
        echo "full: nextpnr failed for seed $seed, see $out/seed$seed/pnr.log"
        tail -n 5 "$out/seed$seed/pnr.log"
    fi
    [ "$result" -eq 0 ] || [ "$seed" != "${seeds[0]}" ] || status=1
    grep "^floorplan:" "$out/seed$seed/pnr.out" | sed "s/^/seed $seed /"
done

# ----------------------------------------------------------------------------
# Timing of every seed
# ----------------------------------------------------------------------------

python3 flow/timing_check.py "${seeds[@]/#/$out/seed}" | tee "$out/timing.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

# ----------------------------------------------------------------------------
# Bitstream, crossings and placement picture of the committed seed
# ----------------------------------------------------------------------------

committed=$out/seed${seeds[0]}

ecppack --compress "$committed/splitter_top.config" "$out/splitter_top.bit" \
    || { echo "full: ecppack failed"; status=1; }

python3 flow/crossings.py \
    --netlist "$committed/routed.json" \
    --report "$committed/report.json" \
    --log "$committed/pnr.log" \
    --output "$out/crossings.txt" \
    || status=1

picture=${PLACEMENT_PNG:-runs/full_pnr/placement.png}
python3 flow/placement_png.py "$committed/routed.json" "$picture" \
    --title "SPLITTER SEED ${seeds[0]}" \
    || status=1

# ----------------------------------------------------------------------------
# Pin and clock plan, and region table of the committed seed
# ----------------------------------------------------------------------------

python3 flow/plan_check.py "$committed" | tee "$out/plan_check.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

python3 flow/floorplan_table.py "$committed/routed.json" \
    --log "$committed/pnr.out" \
    --source "seed ${seeds[0]} of $out" \
    --output "$out/floorplan_table.rst" \
    || status=1

echo "full: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
