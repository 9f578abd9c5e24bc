#!/usr/bin/env bash
# ===========================================================================
# antenna_margin.sh  Worst antenna ratios against a share of the limit
# ===========================================================================

set -euo pipefail

scripts=$(dirname "$(realpath "$0")")

fail() {
    echo "antenna_margin: $*" >&2
    exit 2
}

# Strict antenna deck
# Every gate net is held to the limit without a diode, and a metal or via
# layer counts for nothing only once a diode is joined at or below it.
strict_deck() {
    local decks=$1 deck=$2
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
    for edited in "put('has_diode', 0)" \
                  '{ "d" => diode, var =>' \
                  'area(d) > 0.16 ? 0 : area(#{var}) / area' \
                  "script_dir = '$decks'"; do
        if [ "$(grep -cF -- "$edited" "$deck")" != 1 ]; then
            fail "strict antenna deck lacks: $edited"
        fi
    done
}

if [ ! -d "${PDK_ROOT:-}/ihp-sg13g2" ]; then
    fail "PDK_ROOT must hold ihp-sg13g2"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
decks=$kit/tech/drc/rule_decks
if [ ! -f "$decks/antenna.drc" ]; then
    fail "no antenna deck at $decks/antenna.drc"
fi

# only the stricter deck, for a script that runs it on its own
if [ "${1:-}" = "--strict-deck" ]; then
    [ $# = 2 ] || fail "usage: antenna_margin.sh --strict-deck DECK"
    strict_deck "$decks" "$2"
    exit 0
fi

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
    echo "usage: antenna_margin.sh GDS OUT_DIR [LIMIT_PERCENT] [DEF]" >&2
    exit 2
fi
[ -f "$1" ] || fail "no GDS at $1"
limit=${3:-90}
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$limit' is not a percentage"
def=${4:-}
if [ -n "$def" ] && [ ! -f "$def" ]; then
    fail "no DEF at $def"
fi
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE must name a Python with the klayout module"
"$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || fail "$PYTHON_EXE has no klayout module"
command -v klayout > /dev/null || fail "no klayout on PATH"
top=${TOP_CELL:-zuera}

mkdir -p "$2"
out=$(realpath "$2")
rm -f "$out/antenna_lowered.lyrdb" "$out/lowered_deck.log"

# The deck reads a copy, because a build may write the GDS again during
# the run.
cp "$1" "$out/layout.gds"
gds=$out/layout.gds
echo "antenna_margin: $(sha256sum "$gds" | cut -c1-64) $1"

strict_deck "$decks" "$out/strict_antenna.drc"

# Lowered rule values
# The run takes them as both its technology and its default file, so that
# no other value of the kit can stand in.
"$PYTHON_EXE" "$scripts/antenna_margin.py" rules \
    --kit-default "$decks/sg13g2_tech_default.json" \
    --kit-tech "$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" \
    --limit "$limit" --out "$out/lowered.json" || fail "no lowered rule values"

# Deck on one thread
status=0
/usr/bin/time -o "$out/lowered.time" -f "%e s %M kB" \
    klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna_lowered.lyrdb" -rd threads=1 -rd log="$out/lowered_deck.log" \
    -rd drc_json="$out/lowered.json" -rd drc_json_default="$out/lowered.json" \
    > "$out/lowered.log" 2>&1 || status=$?
if [ $status != 0 ] || ! grep -q "Executing rule Ant.i" "$out/lowered_deck.log" \
   || grep -q "ERROR\|Error\|Traceback" "$out/lowered.log" || [ ! -s "$out/antenna_lowered.lyrdb" ]; then
    fail "deck failed (exit $status), see $out/lowered.log"
fi
echo "antenna_margin: deck $(tail -n 1 "$out/lowered.time")"

# Worst gates
"$PYTHON_EXE" "$scripts/antenna_margin.py" report --rules "$out/lowered.json" \
    ${def:+--gds "$gds" --def "$def"} "$out/antenna_lowered.lyrdb"
