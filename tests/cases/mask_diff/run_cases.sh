#!/usr/bin/env bash
# ===========================================================================
# run_cases.sh  Mask comparison against release 1.2 and faulty copies
# ===========================================================================

set -u
cd "$(dirname "$0")/../../.."

gds=${GDS:-build/zuera_eco/6_final.gds}
folder=${1:-build/mask_diff_cases}
python=${PYTHON:-python3}
failed=0

# Faulty copies
mkdir -p "$folder"
$python tests/cases/mask_diff/make_bad.py "$folder" --gds "$gds" || exit 1

# Each case gives its name, the expected verdict and mask_diff's options.
check() {
    local name=$1 expected=$2
    shift 2
    local log=$folder/$name.log start=$SECONDS
    $python scripts/mask_diff.py "$@" > "$log" 2>&1
    local status=$? verdict passed=FAIL
    verdict=$(tail -n 1 "$log")
    [ $status -eq 0 ] && passed=PASS
    if [ "$verdict" = "MASKS $expected" ] && [ $passed = "$expected" ]; then
        printf '%-22s ok    %-10s exit %d  %4d s\n' "$name" "$verdict" $status $((SECONDS - start))
    else
        printf '%-22s WRONG %-10s exit %d, expected MASKS %s\n' "$name" "$verdict" $status "$expected"
        failed=1
    fi
}

check self                 PASS --old "$gds" --new "$gds" --changed Metal5 Via4
check activ_fill_moved     FAIL --old "$gds" --new "$folder/activ_fill_moved.gds" --changed Metal5 Via4
check layer_removed        FAIL --old "$gds" --new "$folder/layer_removed.gds" --changed Metal5 Via4
check truncated            FAIL --old "$gds" --new "$folder/truncated.gds"
check not_gds              FAIL --old "$gds" --new "$folder/not_gds.gds"
check no_file              FAIL --old "$gds" --new "$folder/no_such.gds"
check empty_top            FAIL --old "$folder/empty_top.gds" --new "$gds"
check two_tops             FAIL --old "$folder/two_tops.gds" --new "$gds"
check front_end_named      FAIL --old "$gds" --new "$gds" --changed Metal5 Activ
check unknown_name         FAIL --old "$gds" --new "$gds" --changed Metal6
check metal5_named         PASS --old "$gds" --new "$folder/metal5_added.gds" --changed Metal5
check metal5_not_named     FAIL --old "$gds" --new "$folder/metal5_added.gds"
check time_out             FAIL --old "$gds" --new "$gds" --timeout 5

exit $failed
