#!/bin/bash
# Read-back of the hand-off views

set -u

if [ "$#" -lt 1 ] || { [ "$1" = "--bad" ] && [ "$#" -ne 2 ]; }; then
    echo "usage: handoff_check.sh [--bad] HANDOFF_DIR" >&2
    exit 2
fi
bad=0
if [ "$1" = "--bad" ]; then
    bad=1
    shift
fi
dir=$1
scripts=$(cd "$(dirname "$0")" && pwd)
for variable in HANDOFF_VIEWS HANDOFF_TECH_LEF HANDOFF_PIN_ORDER HANDOFF_PLAN PYTHON_EXE; do
    if [ -z "${!variable:-}" ]; then
        echo "handoff-check: $variable is not set FAIL" >&2
        exit 1
    fi
done

# Run every read-back step on one set of views, each in its own session
check_views() {
    local views_dir=$1 status=0 view
    echo "handoff-check: abstract of $views_dir"
    HANDOFF_DIR=$views_dir HANDOFF_CHECK_STEP=abstract HANDOFF_CHECK_LEF=$views_dir/alf_est.lef \
        openroad -no_init -no_splash -exit "$scripts/handoff_check.tcl" || status=1
    "$PYTHON_EXE" "$scripts/handoff_gds.py" "$views_dir/alf_est.gds" "$views_dir/alf_est.lef" || status=1
    for view in $HANDOFF_VIEWS; do
        echo "handoff-check: timing view $view"
        HANDOFF_DIR=$views_dir HANDOFF_CHECK_STEP=timing HANDOFF_CHECK_VIEW=$view \
            HANDOFF_CHECK_LEF=$views_dir/alf_est.lef \
            openroad -no_init -no_splash -exit "$scripts/handoff_check.tcl" || status=1
    done
    return $status
}

if [ "$bad" = 0 ]; then
    if check_views "$dir"; then
        echo "handoff-check: PASS"
        exit 0
    fi
    echo "handoff-check: FAIL"
    exit 1
fi

# Make a copy of the views with one fault, linking the rest
faulty() {
    local case_dir=$dir/check/bad/$1 file
    rm -rf "$case_dir"
    mkdir -p "$case_dir/check"
    for file in "$dir"/alf_est*; do
        ln -s "$(realpath "$file")" "$case_dir/$(basename "$file")"
    done
    for file in "$dir"/check/*.flat.tsv; do
        ln -s "$(realpath "$file")" "$case_dir/check/$(basename "$file")"
    done
    echo "$case_dir"
}

# Move smp_valid 1 um east
case_dir=$(faulty moved_pin)
rm "$case_dir/alf_est.lef"
awk '/^  PIN smp_valid$/ { inside = 1 } /^  END smp_valid$/ { inside = 0 }
     inside && $1 == "RECT" { $2 += 1; $4 += 1; $0 = "        " $0 } { print }' \
    "$dir/alf_est.lef" > "$case_dir/alf_est.lef"

# Take 1 um off the outline's height
case_dir=$(faulty outline)
rm "$case_dir/alf_est.lef"
awk '$1 == "SIZE" { $4 -= 1; $0 = "  " $0 } { print }' "$dir/alf_est.lef" > "$case_dir/alf_est.lef"

# Scale the setup of flt_ready in the function mode's slow view by 1.05
case_dir=$(faulty scaled_arc)
rm "$case_dir/alf_est_func_ss_late.lib"
awk '/pin\("flt_ready"\)/ { inside = 1 } inside && /setup_rising/ { setup = 1 }
     setup && /values\(/ { match($0, /"[^"]*"/); value = substr($0, RSTART + 1, RLENGTH - 2)
                           sub(/"[^"]*"/, "\"" sprintf("%.5f", value * 1.05) "\""); setup = 0; inside = 0 }
     { print }' "$dir/alf_est_func_ss_late.lib" > "$case_dir/alf_est_func_ss_late.lib"

status=0
for fault in moved_pin outline scaled_arc; do
    echo "handoff-check-bad: $fault"
    diff <(cat "$dir"/alf_est.lef "$dir"/alf_est_func_ss_late.lib) \
         <(cat "$dir/check/bad/$fault"/alf_est.lef "$dir/check/bad/$fault"/alf_est_func_ss_late.lib) | head -6
    if check_views "$dir/check/bad/$fault"; then
        echo "handoff-check-bad: $fault passed, the check misses it FAIL"
        status=1
    else
        echo "handoff-check-bad: $fault failed, as it must"
    fi
done
if [ "$status" = 0 ]; then
    echo "handoff-check-bad: PASS, every faulty view failed"
else
    echo "handoff-check-bad: FAIL"
fi
exit $status
