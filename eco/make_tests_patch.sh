#!/bin/sh
# ============================================================================
# make_tests_patch.sh  Test patch of release 1.3 from an edited copy
# ============================================================================

# The bench, model and design.json come from the edited copy. The case files
# are written again by the copy's generator, never taken from the copy.
# Without an edited copy, the main line with the present patch stands in for
# it, so that the patch is made again from its own generator.

set -e
cd "$(dirname "$0")/.."

PATCH=${2:-eco/clear_taken_tests.patch}
TREES="tb tests/cases model design.json"
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT

if [ -n "$1" ]; then
    EDITED=$1
else
    EDITED=$WORK/edited
    mkdir -p "$EDITED"
    git ls-files -z $TREES | xargs -0 cp --parents -t "$EDITED"
    patch -s -p1 -d "$EDITED" < eco/clear_taken_tests.patch
fi

# Main line
mkdir -p "$WORK/a" "$WORK/b"
git ls-files -z $TREES | xargs -0 cp --parents -t "$WORK/a"

# Edited bench and model, cases from its generator
cp -a "$WORK/a/." "$WORK/b/"
rm -rf "$WORK/b/tb" "$WORK/b/model"
cp -a "$EDITED/tb" "$EDITED/model" "$EDITED/design.json" "$WORK/b/"
find "$WORK/b" -name __pycache__ -prune -exec rm -rf {} +
python3 "$WORK/b/model/gen_cases.py" --out "$WORK/b/tests/cases" > "$WORK/cases.txt"
python3 "$WORK/b/model/test_model.py" --cases "$WORK/b/tests/cases" > "$WORK/model_test.txt" \
    || { grep -v '^pass' "$WORK/model_test.txt"; exit 1; }
tail -1 "$WORK/model_test.txt"

# Patch with a/ and b/ paths and no time stamps
cd "$WORK"
STATUS=0
LC_ALL=C diff -ruN -x __pycache__ a b > diff.txt || STATUS=$?
[ "$STATUS" -eq 1 ] || { echo "diff failed or found no change (status $STATUS)"; exit 1; }
cd - > /dev/null
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$WORK/diff.txt" > "$PATCH"
echo "$PATCH: $(grep -c '^+++ ' "$PATCH") files, $(wc -c < "$PATCH") bytes"
