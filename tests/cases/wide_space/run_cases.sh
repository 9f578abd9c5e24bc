#!/usr/bin/env bash
# ===========================================================================
# run_cases.sh  Wide-line space check on small GDS cases
# ===========================================================================

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/wide_space
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if ! "$python" $cases/make_cases.py "$work" > "$work/make_cases.log" 2>&1; then
    echo "wide space cases: the cases were not written"
    cat "$work/make_cases.log"
    exit 1
fi

# Each case gives its name, the expected exit status (0 pass, 1 markers,
# 2 not checked), a line the output must hold and the GDS.
check() {
    local name=$1 expected=$2 line=$3 gds=$4
    shift 4
    local log=$work/$name.log status=0
    "$python" scripts/wide_space.py "$gds" "$@" > "$log" 2>&1 || status=$?
    if [ $status = "$expected" ] && grep -qF -- "$line" "$log"; then
        printf '%-14s ok     exit %d  %s\n' "$name" $status "$(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        printf '%-14s WRONG  exit %d, expected %d with "%s"\n' "$name" $status "$expected" "$line"
        sed 's/^/    /' "$log"
        failed=$((failed + 1))
    fi
}

# Two 12 um lines
check apart_5um     0 "WIDE SPACE PASS: 0 markers"                    "$work/apart_5um.gds"
check apart_3um     1 "TM2.bR at (100.00, 13.50): 3.00 um over 200.00 um" "$work/apart_3um.gds"
check run_40um      0 "WIDE SPACE PASS: 0 markers"                    "$work/run_40um.gds"
check run_50_5um    1 "WIDE SPACE FAIL: 1 markers"                    "$work/run_50_5um.gds"
check offset_run    0 "WIDE SPACE PASS: 0 markers"                    "$work/offset_run.gds"
check offset_60um   1 "TM2.bR at (70.00, 13.50): 3.00 um over 60.00 um" "$work/offset_60um.gds"
check vertical_3um  1 "TM2.bR at (13.50, 150.00): 3.00 um over 300.00 um" "$work/vertical_3um.gds"
check notch_3um     1 "TM2.bR at (106.00, 13.50): 3.00 um over 188.00 um" "$work/notch_3um.gds"

# Narrow lines
check narrow_3um    0 "WIDE SPACE PASS: 0 markers"                    "$work/narrow_3um.gds"
check wide_narrow   1 "4.00 um over 100.00 um"                        "$work/wide_narrow.gds"

# Nothing to check
check other_layer   2 "no layer 134/0"                      "$work/other_layer.gds"
check other_top     2 "no cell chip"                                  "$work/apart_3um.gds" --top chip
check no_file       2 "not readable"                                  "$work/missing.gds"
head -c 100 "$work/apart_3um.gds" > "$work/truncated.gds"
check truncated     2 "not readable"                                  "$work/truncated.gds"

echo "wide space cases: $passed passed, $failed failed"
test $failed -eq 0
