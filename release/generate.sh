#!/usr/bin/env bash
# writes release/VERSION/sources.patch and sources.md5 from a release commit, and from a patch
# committed there that the release applied to its copy of the sources
# usage: release/generate.sh VERSION COMMIT [PATCH] [-- FAULT..]
# Each FAULT names a bench fault of tests/faults at COMMIT, which is written to release/VERSION/faults
# for the copy that make writes in build/rVERSION/src.
set -euo pipefail
cd "$(dirname "$0")/.."

version=$1
release=$2
shift 2
applied=
if [ $# -gt 0 ] && [ "$1" != -- ]; then
    applied=$1
    shift
fi
[ $# -gt 0 ] && shift
faults=("$@")
scope=(design.json rtl tb model)
here=release/$version

git diff --quiet HEAD -- "${scope[@]}" || { echo "commit the sources first: the patch starts from the committed tree"; exit 1; }

index=$(mktemp)
trap 'rm -f "$index"' EXIT
GIT_INDEX_FILE=$index git read-tree "$release"
if [ -n "$applied" ]; then
    git show "$release:$applied" | GIT_INDEX_FILE=$index git apply --cached -p1
fi
tree=$(GIT_INDEX_FILE=$index git write-tree)

origin="$release"
[ -n "$applied" ] && origin="$release with its $applied"
mkdir -p "$here"
{
    echo "written by release/generate.sh: turns the current sources into those of release $version ($origin)"
    echo
    git diff --no-color --no-renames HEAD "$tree" -- "${scope[@]}"
} > $here/sources.patch

{
    echo "# written by release/generate.sh: the release-$version sources ($origin)"
    git ls-tree -r "$tree" -- "${scope[@]}" | while read -r mode type blob path; do
        echo "$(git cat-file blob "$blob" | md5sum | cut -d' ' -f1)  $path"
    done
} > $here/sources.md5

copy=build/r$version/src
for fault in "${faults[@]}"; do
    mkdir -p $here/faults
    git show "$release:tests/faults/$fault.patch" \
        | sed -e "s#\([ab]\)/rtl/#\1/$copy/rtl/#g" \
        | awk -v note="written by release/generate.sh from tests/faults/$fault.patch of $release, for the sources in $copy" \
            '!done && /^$/ { print note; done = 1 } { print }' \
        > $here/faults/$fault.patch
    grep -q "$copy/rtl/" $here/faults/$fault.patch || { echo "$fault: no RTL path to move"; exit 1; }
done
