#!/usr/bin/env bash
# ===========================================================================
# run_cases.sh  Antenna margin report on good and bad deck reports
# ===========================================================================

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/antenna_margin
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Each case gives its name, the expected exit status (0 pass, 1 over the
# limit, 2 unreadable), a line the output must hold and the report.
check() {
    local name=$1 expected=$2 line=$3 report=$4 rules=${5:-$cases/rules.json}
    local log=$work/$name.log status=0
    "$python" scripts/antenna_margin.py report --rules "$rules" "$report" > "$log" 2>&1 || status=$?
    if [ $status = "$expected" ] && grep -qF -- "$line" "$log"; then
        printf '%-16s ok     exit %d  %s\n' "$name" $status "$(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        printf '%-16s WRONG  exit %d, expected %d with "%s"\n' "$name" $status "$expected" "$line"
        sed 's/^/    /' "$log"
        failed=$((failed + 1))
    fi
}

# Hand-written reports
check pass        0 "ANTENNA MARGIN PASS: worst 175.0 of 200 (sum_m1_m4, 87.5%)" $cases/pass.lyrdb
check over        1 "ANTENNA MARGIN FAIL: worst 185.2 of 200 (sum_m1_m5, 92.6%)" $cases/over.lyrdb
check malformed   2 "value '[#sum_m1_m3] text: 'sixty'' not understood" $cases/malformed.lyrdb

# Faulty copies of the pass case
sed "0,/<category>'Ant.b_Metal3'<\/category>/s//<category>'Ant.a'<\/category>/" $cases/pass.lyrdb > "$work/poly.lyrdb"
check poly_marker 1 "1 markers of Ant.a" "$work/poly.lyrdb"

sed '/float: 6.2</d' $cases/pass.lyrdb > "$work/no_sum.lyrdb"
check no_sum      2 "no finite sum_v1_v2" "$work/no_sum.lyrdb"

sed '0,/has_diode\] float: 0/s//has_diode] float: 1/' $cases/pass.lyrdb > "$work/diode.lyrdb"
check diode       2 "has_diode is 1.0, not 0" "$work/diode.lyrdb"

sed "0,/<category>'Ant.b_Metal3'<\/category>/s//<category>'Ant.e_Metal3'<\/category>/" $cases/pass.lyrdb > "$work/credited.lyrdb"
check credited    2 "a diode was credited" "$work/credited.lyrdb"

sed '0,/<cell>zuera<\/cell>/s//<cell>sg13g2_inv_1<\/cell>/' $cases/pass.lyrdb > "$work/in_cell.lyrdb"
check in_cell     2 "placed in cell 'sg13g2_inv_1', not in zuera" "$work/in_cell.lyrdb"

sed '/<name>Ant.i</d' $cases/pass.lyrdb > "$work/unfinished.lyrdb"
check unfinished  2 "the deck did not reach Ant.i" "$work/unfinished.lyrdb"

sed 's/\(Ant.b_Metal4: .*\) = 50.0\./\1 = 200.0./' $cases/pass.lyrdb > "$work/kit_values.lyrdb"
check kit_values  2 "not at 50" "$work/kit_values.lyrdb"

head -n 100 $cases/pass.lyrdb > "$work/truncated.lyrdb"
check truncated   2 "not a readable report" "$work/truncated.lyrdb"

sed 's/polygon: ([^)]*)/polygon: ()/' $cases/pass.lyrdb > "$work/no_shape.lyrdb"
check no_shape    2 "too few points" "$work/no_shape.lyrdb"

check no_report   2 "no such report" "$work/absent.lyrdb"

sed 's/"limit_percent": 90,/"limit_percent": "ninety",/' $cases/rules.json > "$work/rules.json"
check bad_rules   2 "rule value missing or not a number" $cases/pass.lyrdb "$work/rules.json"

# The limit decides: the pass case fails at 85%.
sed 's/"limit_percent": 90,/"limit_percent": 85,/' $cases/rules.json > "$work/rules_85.json"
check limit_85    1 "ANTENNA MARGIN FAIL: worst 175.0 of 200 (sum_m1_m4, 87.5%), limit 85%" $cases/pass.lyrdb "$work/rules_85.json"

# The script itself, on inputs that stop it before or in the deck
check_script() {
    local name=$1 line=$2 log=$work/script.log status=0
    shift 2
    "$@" > "$log" 2>&1 || status=$?
    if [ $status != 0 ] && grep -qF -- "$line" "$log"; then
        printf '%-16s ok     exit %d  %s\n' "$name" $status "$(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        printf '%-16s WRONG  exit %d, expected a failure with "%s"\n' "$name" $status "$line"
        sed 's/^/    /' "$log"
        failed=$((failed + 1))
    fi
}

script=scripts/antenna_margin.sh
printf 'not a layout\n' > "$work/not_gds.gds"
check_script no_gds      "no GDS at" $script "$work/absent.gds" "$work/run"
check_script bad_limit   "is not a percentage" $script "$work/not_gds.gds" "$work/run" ninety
check_script low_limit   "must lie above 25%" $script "$work/not_gds.gds" "$work/run" 20
check_script no_def      "no DEF at" $script "$work/not_gds.gds" "$work/run" 90 "$work/absent.def"
check_script no_python   "PYTHON_EXE must name" env PYTHON_EXE= $script "$work/not_gds.gds" "$work/run"
mkdir -p "$work/bin"
for tool in bash env sed grep cp rm mkdir realpath dirname sha256sum cut tail; do
    ln -s "$(command -v $tool)" "$work/bin/$tool"
done
check_script no_klayout  "no klayout on PATH" "$work/bin/env" PATH="$work/bin" $script "$work/not_gds.gds" "$work/run"
check_script deck_crash  "deck failed" $script "$work/not_gds.gds" "$work/run"

echo "antenna_margin cases: $passed passed, $failed failed"
[ $failed = 0 ]
