#!/usr/bin/env bash
# ============================================================================
# check_flow_logs.sh
# Flow logs free of unconstrained or unmatched objects
# ============================================================================

set -uo pipefail
build=${1:?usage: check_flow_logs.sh BUILD_DIR}
logs=$build/logs
reports=$build/reports
status=0

# ----------------------------------------------------------------------------
# Inputs present
# ----------------------------------------------------------------------------

# CI runs the flow through global placement, so the stages up to there must
# have run. The legalised placement is judged whenever its log is there.
stages="2_1_floorplan 2_2_pdn 2_3_spares 3_1_global_place"
if [ -e "$logs/3_place.log" ]; then
    stages="$stages 3_place"
fi

stage_logs=()
for stage in $stages; do
    if [ -s "$logs/$stage.log" ]; then
        stage_logs+=("$logs/$stage.log")
    else
        echo "FAIL missing or empty: $logs/$stage.log"
        status=1
    fi
done

# Both placement stages run check_setup into a report of their own.
setup_reports=()
for stage in $stages; do
    case $stage in
        3_*) setup_reports+=("$reports/${stage}_check_setup.txt") ;;
    esac
done
for file in "${setup_reports[@]}"; do
    if [ ! -e "$file" ]; then
        echo "FAIL missing: $file"
        status=1
    fi
done

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

# check_setup writes nothing when every endpoint is constrained. Before the
# scan stage the spare flops' scan input and enable are open, which it
# reports as unconstrained endpoints. Those alone are taken, and only when
# the count in the warning equals the pins listed.
spare_pin='^  spare_c[0-9]+_r[0-9]+_sdfh_[0-9]+/(SI|SE)$'
for file in "${setup_reports[@]}"; do
    [ -s "$file" ] || continue
    others=$(grep -v -E "$spare_pin" "$file" | grep -v -E '^Warning: There are [0-9]+ unconstrained endpoints\.$')
    listed=$(grep -c -E "$spare_pin" "$file")
    stated=$(sed -n -E 's/^Warning: There are ([0-9]+) unconstrained endpoints\.$/\1/p' "$file")
    if [ -z "$others" ] && [ -n "$stated" ] && [ "$stated" = "$listed" ]; then
        echo "note: $file lists $listed open scan pins of spare flops, which the scan stage connects"
    else
        echo "FAIL check_setup in $file:"
        sed 's/^/  /' "$file"
        status=1
    fi
done

patterns='not found|unconstrained|STA-0[0-9]*.*no .* matched|\[ERROR|PSM-0069|floating|unconnected|DPL-00[0-9]*.*(overlap|illegal)'
if [ ${#stage_logs[@]} -gt 0 ] && grep -E -i -n -H "$patterns" "${stage_logs[@]}"; then
    echo "FAIL flow logs report the lines above"
    status=1
fi

echo "judged: ${stage_logs[*]} ${setup_reports[*]}"
if [ $status -eq 0 ]; then
    echo "FLOW CHECKS PASS"
else
    echo "FLOW CHECKS FAIL"
fi
exit $status
