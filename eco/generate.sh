#!/usr/bin/env bash
# writes sources.md5 and the faults of release 1.3 beside this script from the committed sources and sources.patch
set -euo pipefail
cd "$(dirname "$0")/.."

scope=(design.json rtl tb model)
here=eco
copy=build/r1.3/src

git diff --quiet HEAD -- "${scope[@]}" || { echo "commit the sources first: the sums start from the committed tree"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/src"
cp -r "${scope[@]}" "$work/src/"
patch -s -p1 --no-backup-if-mismatch -d "$work/src" < $here/sources.patch

{
    echo "# written by $here/generate.sh: the release-1.3 sources, those of the tree with $here/sources.patch applied"
    (cd "$work/src" && find "${scope[@]}" -type f | sort | xargs md5sum)
} > $here/sources.md5

# fault header: the description, then where the patch comes from
note="written by $here/generate.sh"
mkdir -p $here/faults

# the bench faults of the tree, moved to the sources that make sources-1.3 writes
for fault in table_phase_async_reset sector_mask_ignored sector_mask_not_latched count_clear_drops_hit; do
    sed -e "s#\([ab]\)/rtl/#\1/$copy/rtl/#g" tests/faults/$fault.patch \
        | awk -v note="$note from tests/faults/$fault.patch, for the sources in $copy" \
            '!done && /^$/ { print note; done = 1 } { print }' \
        > $here/faults/$fault.patch
done

# faults of the hold at 7, written against the patched trk_fit.sv
hold_fault() {
    local name=$1 description=$2 replacement=$3
    mkdir -p "$work/fault/a" "$work/fault/b"
    cp "$work/src/rtl/trk_fit.sv" "$work/fault/a/trk_fit.sv"
    sed -e "s/fitted_quality <= .*;/fitted_quality <= $replacement;/" "$work/src/rtl/trk_fit.sv" > "$work/fault/b/trk_fit.sv"
    local status=0
    diff -u --label "a/$copy/rtl/trk_fit.sv" --label "b/$copy/rtl/trk_fit.sv" \
        "$work/fault/a/trk_fit.sv" "$work/fault/b/trk_fit.sv" > "$work/fault/diff" || status=$?
    [ $status -eq 1 ] || { echo "$name: no difference to write (diff exit $status)"; exit 1; }
    {
        echo "deliberate test bug: $description"
        echo "$note from the release-1.3 trk_fit.sv, for the sources in $copy"
        echo
        cat "$work/fault/diff"
    } > $here/faults/$name.patch
}

hold_fault quality_hold_bit_6 "the quality held at 7 only when count bit 6 is set, so that counts of 32 to 63 give count[4:2]" \
    "divide_count[STEPS][6] ? 3'd7 : divide_count[STEPS][4:2]"
hold_fault quality_hold_dropped "the quality without its hold at 7, so that counts of 32 and more wrap to count[4:2]" \
    "divide_count[STEPS][4:2]"
