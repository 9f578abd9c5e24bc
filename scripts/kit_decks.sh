#!/usr/bin/env bash
# ===========================================================================
# kit_decks.sh  Kit DRC with extra rules and strict antenna deck
# ===========================================================================

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: kit_decks.sh GDS OUT_DIR [TOP_CELL]" >&2
    exit 1
fi
if [ ! -f "$1" ]; then
    echo "kit_decks: no GDS at $1" >&2
    exit 1
fi
if [ ! -d "${PDK_ROOT:-}/ihp-sg13g2" ] || [ ! -x "${PYTHON_EXE:-}" ]; then
    echo "kit_decks: PDK_ROOT must hold ihp-sg13g2 and PYTHON_EXE must have klayout" >&2
    exit 1
fi

gds=$(realpath "$1")
out=$2
top=${3:-zuera}
parts=${DRC_PARTS:-4}
mkdir -p "$out"
out=$(realpath "$out")

# The decks read a copy, since the runner starts a reader per deck over
# hours and a build may write the GDS again meanwhile.
cp "$gds" "$out/6_final.gds"
gds=$out/6_final.gds
echo "kit_decks: $(sha256sum "$gds" | cut -c1-64) $1"

kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
D=$kit/tech/drc/rule_decks

# Strict antenna deck, as the antenna margin check builds it
"$(dirname "$(realpath "$0")")/antenna_margin.sh" --strict-deck "$out/strict_antenna.drc"

# Both decks at once
# Threads are pinned to one per deck, because the kit's decks default to
# every core of the machine.
start=$(date +%s)

PDK=ihp-sg13g2 KLAYOUT_PATH=$kit:$kit/tech \
    /usr/bin/time -o "$out/kit_drc.time" -f "%e s %M kB" \
    "$PYTHON_EXE" "$kit/tech/drc/run_drc.py" --path="$gds" --topcell="$top" \
    --run_dir="$out/kit_drc" --mp="$parts" --density_thr=1 --antenna \
    > "$out/kit_drc.log" 2>&1 &
kit_pid=$!

/usr/bin/time -o "$out/strict_antenna.time" -f "%e s %M kB" \
    klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads=1 -rd log="$out/strict_antenna_deck.log" \
    > "$out/strict_antenna.log" 2>&1 &
strict_pid=$!

kit_status=0
wait $kit_pid || kit_status=$?
strict_status=0
wait $strict_pid || strict_status=$?
echo "kit_decks: both decks done after $(( $(date +%s) - start )) s"

# Results
# The kit's runner exits 1 when it finds markers and goes on past a deck
# that crashed, so its log and merged report decide.
failed=0
stem=$(basename "$gds")
stem=${stem%%.*}
kit_report=$out/kit_drc/${stem}_${top}_full.lyrdb
if [ "$kit_status" -gt 1 ] || grep -q "generated an exception\|Traceback" "$out/kit_drc.log" \
   || ! grep -q "Total DRC Run time" "$out/kit_drc.log" || [ ! -s "$kit_report" ]; then
    echo "kit_decks: kit DRC failed (exit $kit_status), see $out/kit_drc.log" >&2
    failed=1
fi
if [ "$strict_status" != 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
    echo "kit_decks: strict antenna deck failed (exit $strict_status), see $out/strict_antenna.log" >&2
    failed=1
fi
if [ $failed = 0 ]; then
    echo "kit_decks: kit DRC    $kit_report ($(tail -n 1 "$out/kit_drc.time"))"
    echo "kit_decks: strict     $out/antenna.lyrdb ($(tail -n 1 "$out/strict_antenna.time"))"
fi
exit $failed
