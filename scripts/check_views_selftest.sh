#!/usr/bin/env bash
# Ananas-TRG view check on bad views

set -u -o pipefail
views=$(realpath "$1")
work=$2
report=$3
make=${MAKE:-make}
missed=0

# Link the good views into a case's folder, so that the case changes only its own copy
new_case() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1/views"
    for file in "$views"/*; do
        ln -s "$file" "$work/$1/views/"
    done
}

# Replace one view by a changed copy, read through the filter given
change() {
    local case=$1 name=$2
    shift 2
    rm "$work/$case/views/$name"
    "$@" < "$views/$name" > "$work/$case/views/$name"
}

# Run the check on a case, which must fail on the item named, and on the text given where there is one
expect() {
    local case=$1 groups=$2 item=$3 text=${4:-} case_report=${5:-$report}
    local log=$work/$case.log
    echo "selftest: $case must fail on '$item'${text:+ with '$text'}"
    if $make --no-print-directory check-views CHECK_VIEWS_DIR="$work/$case/views" CHECK_VIEWS_OUT="$work/$case/check" \
        CHECK_VIEWS_ONLY="$groups" SIGNOFF_REPORT="$case_report" > "$log" 2>&1; then
        echo "selftest: $case passed the check"
        missed=$((missed + 1))
        return
    fi
    if ! grep "^FAIL $item:" "$log" | cut -c 1-240; then
        echo "selftest: $case did not fail on '$item', see $log"
        missed=$((missed + 1))
    elif [ -n "$text" ] && ! grep -q -F -- "$text" "$log" "$work/$case/check"/*.txt; then
        echo "selftest: $case did not show '$text', see $log"
        missed=$((missed + 1))
    fi
}

# Wire capacitance at the slow corner raised by a quarter
new_case spef_scaled
change spef_scaled ananas_trg.slow.spef sed -e '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.4 PF/'
expect spef_scaled timing "timing func slow"

# The core clock's setup uncertainty left out of the functional constraints
new_case sdc_line_missing
change sdc_line_missing ananas_trg.func.sdc grep -v '^set_clock_uncertainty -setup .* core_clk$'
expect sdc_line_missing sdc "sdc func budgets" "only there: set_clock_uncertainty -setup 0.2500 core_clk"

# Scan shift constraints that still source sign-off's helper
new_case sdc_sourced
change sdc_sourced ananas_trg.shift.sdc sed -e '1i source /opt/signoff/sdc.tcl'
expect sdc_sourced sdc "sdc shift alone"

# The fast timing model with the slow corner's arcs, as a session with both corners loaded writes it
new_case liberty_slow_as_fast
rm "$work/liberty_slow_as_fast/views/ananas_trg_fast.lib"
cp "$views/ananas_trg_slow.lib" "$work/liberty_slow_as_fast/views/ananas_trg_fast.lib"
expect liberty_slow_as_fast liberty "liberty fast" "apb_prdata[0] setup"

# A fast model whose first table template lost its index points
new_case liberty_bad_table
change liberty_bad_table ananas_trg_fast.lib sed -e '0,/index_1("[^"]*")/s//index_1("0")/'
expect liberty_bad_table liberty "liberty fast" "warnings in"

# No abstract
new_case lef_missing
rm "$work/lef_missing/views/ananas_trg.lef"
expect lef_missing "files read" "files ananas_trg.lef"
expect lef_missing "files read" "read"

# A sign-off report of another layout, and none at all
new_case report_stale
sed -e 's/"\([^"]*final\/ananas_trg.def\)": "[0-9a-f]*"/"\1": "0000"/' "$report" > "$work/report_stale/report.json"
expect report_stale report "report layout" "" "$work/report_stale/report.json"
expect report_stale report "report" "" "$work/report_stale/missing.json"

if [ $missed -ne 0 ]; then
    echo "selftest: $missed bad views were not caught"
    exit 1
fi
echo "selftest: every bad view was caught"
