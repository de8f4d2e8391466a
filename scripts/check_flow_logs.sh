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

# check_setup writes nothing when every endpoint is constrained.
for file in "${setup_reports[@]}"; do
    if [ -s "$file" ]; then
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
