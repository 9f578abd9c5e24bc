#!/bin/sh
# ===========================================================================
# run_cases.sh  Clock power tables on good and bad inputs
# ===========================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# A tree of four cells: pad, trunk buffer, root gate and its register.
header="clock	part	root	instance	master	kind	x_um	y_um	depth	fanout	wire_um	wire_ff	pin_ff	internal_mw	switching_mw	wire_mw	pin_mw"
write_table() {
  {
    echo "# window 0 1000 of case.vcd, estimated parasitics"
    echo "$header"
    printf 'core_clk\ttrunk\t\tu_pad\tsg13g2_IOPadIn\tpad\t10\t20\t0\t1\t100\t10\t2\t0.001\t0.002\t0.0015\t0.0005\n'
    printf 'core_clk\ttrunk\t\tbuf_a\tsg13g2_buf_4\tbuffer\t10\t10\t1\t1\t50\t5\t1\t%s\t0.003\t0.0025\t0.0005\n' "$1"
    printf 'core_clk\troot_gate\tgate_a\tgate_a\tsg13g2_slgcp_1\tgate\t10\t5\t2\t1\t20\t2\t1\t0.002\t0.001\t0.0007\t0.0003\n'
    printf 'core_clk\troot_gate\tgate_a\treg_a\tsg13g2_sdfrbpq_1\tregister\t12\t5\t3\t0\t0\t0\t0\t%s\t0\t0\t0\n' "$2"
  } > "$3"
}

run() {
  python3 "$root/scripts/clock_power.py" --corner slow "$work/full.tsv" "$work/x4.tsv" "$work/idle.tsv" > "$work/out" 2> "$work/err"
}

write_table 0.004 0.006 "$work/full.tsv"
write_table 0.004 0.003 "$work/x4.tsv"
write_table 0.004 0.000 "$work/idle.tsv"
if run && grep -q "^CLOCK POWER DONE" "$work/out"; then
  # trunk: wire 0.0025, pin 0.0005, cell 0.004 (the pad's own row is booked to the pads)
  grep "^core_clk trunk" "$work/out" | grep -q " 0.003  0.001  0.004  0.007" \
    || { echo "FAIL: trunk sums"; grep "^core_clk trunk" "$work/out"; failed=1; }
else
  echo "FAIL: good tables did not pass"; cat "$work/err"; failed=1
fi

expect_fail() {
  label=$1
  if run; then
    echo "FAIL: $label was not caught"; failed=1
  else
    echo "caught: $label: $(cat "$work/err")"
  fi
  write_table 0.004 0.000 "$work/idle.tsv"
}

sed 's/\tpin_mw$//' "$work/idle.tsv" > "$work/cut.tsv" && mv "$work/cut.tsv" "$work/idle.tsv"
expect_fail "missing column"
sed 's/\tbuffer\t/\tlatch\t/' "$work/idle.tsv" > "$work/cut.tsv" && mv "$work/cut.tsv" "$work/idle.tsv"
expect_fail "unknown cell kind"
sed 's/0.003\t0.0025/0.003\tn\/a/' "$work/idle.tsv" > "$work/cut.tsv" && mv "$work/cut.tsv" "$work/idle.tsv"
expect_fail "unparsed figure"
sed '/^core_clk\ttrunk\t\tbuf_a/d' "$work/idle.tsv" > "$work/cut.tsv" && mv "$work/cut.tsv" "$work/idle.tsv"
expect_fail "another tree than full load's"
head -n 2 "$work/idle.tsv" > "$work/cut.tsv" && mv "$work/cut.tsv" "$work/idle.tsv"
expect_fail "table without rows"
rm "$work/idle.tsv"; touch "$work/idle.tsv"
expect_fail "empty table"

if [ $failed -ne 0 ]; then
  echo "clock_power cases: FAIL"; exit 1
fi
echo "clock_power cases: PASS"
