#!/bin/sh
# ===========================================================================
# run_cases.sh  Grade constraint writer on good and bad inputs
# ===========================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
script="python3 $root/scripts/grade_sdc.py --period 6.25"
failed=0

expect_pass() {
  if ! $script "$@" > "$work/out.sdc" 2> "$work/err"; then
    echo "FAIL: expected to pass: $*"; cat "$work/err"; failed=1
  fi
}

expect_fail() {
  label=$1; shift
  if $script "$@" > /dev/null 2> "$work/err"; then
    echo "FAIL: $label was not caught"; failed=1
  else
    echo "caught: $label: $(cat "$work/err")"
  fi
}

# released files
expect_pass "$root/constraints/func.sdc"
grep -q '^set core_period  6.25$' "$work/out.sdc" || { echo "FAIL: core period not rewritten"; failed=1; }
test "$(grep -c '^set crossing_max 6.25$' "$work/out.sdc")" -eq 1 || { echo "FAIL: crossing bound not rewritten"; failed=1; }
! grep -q '7\.142' "$work/out.sdc" || { echo "FAIL: released period left in the output"; failed=1; }
expect_pass "$root/constraints/shift.sdc"

# bad inputs
sed 's/^set core_period  7.142/set core_period  7.000/' "$root/constraints/func.sdc" > "$work/other_value.sdc"
expect_fail "another period value" "$work/other_value.sdc"
grep -v '^set crossing_max' "$root/constraints/func.sdc" > "$work/no_bound.sdc"
expect_fail "missing crossing bound" "$work/no_bound.sdc"
sed 's/-period $core_period/-period 7.142/' "$root/constraints/func.sdc" > "$work/literal.sdc"
expect_fail "released period written as a number" "$work/literal.sdc"
grep -v '^set core_period' "$root/constraints/func.sdc" > "$work/no_period.sdc"
expect_fail "core period used but not set" "$work/no_period.sdc"
printf 'set crossing_max 7.142\nset crossing_max 7.142\n' > "$work/twice.sdc"
expect_fail "bound set twice" "$work/twice.sdc"

if [ $failed -ne 0 ]; then
  echo "grade_sdc cases: FAIL"; exit 1
fi
echo "grade_sdc cases: PASS"
