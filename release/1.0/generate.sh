#!/usr/bin/env bash
# writes sources.patch, sources.md5 and the faults of release 1.0 beside this script from its commit
set -euo pipefail
cd "$(dirname "$0")/../.."

release=8e0154d
scope=(design.json rtl tb model)
here=release/1.0

git diff --quiet HEAD -- "${scope[@]}" || { echo "commit the sources first: the patch starts from the committed tree"; exit 1; }

{
    echo "written by $here/generate.sh: turns the current sources into those of release 1.0 ($release)"
    echo
    git diff --no-color --no-renames HEAD "$release" -- "${scope[@]}"
} > $here/sources.patch

{
    echo "# written by $here/generate.sh: the release-1.0 sources ($release)"
    git ls-tree -r --name-only "$release" -- "${scope[@]}" | while read -r path; do
        echo "$(git show "$release:$path" | md5sum | cut -d' ' -f1)  $path"
    done
} > $here/sources.md5

# the bench fault of release 1.0, moved to the sources that make base-sources writes
mkdir -p $here/faults
git show "$release:tests/faults/table_phase_async_reset.patch" \
    | sed -e 's#\([ab]\)/rtl/#\1/build/r1.0/src/rtl/#g' \
        -e "2a written by $here/generate.sh from the fault of release 1.0, for its sources in build/r1.0/src" \
    > $here/faults/table_phase_async_reset.patch
