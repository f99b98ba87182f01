#!/bin/bash
# ECO source copy
# Copies the RTL, benches, tests, models, scripts and design
# descriptions to DEST, applies the ECO's patches
# in the order given, and writes the test cases again with the patched
# generators. Files whose content is unchanged keep their dates, so make
# and sign-off see only real changes.
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 DEST PATCH..." >&2
    exit 2
fi
dest=$1
shift

# Build the copy beside the destination
staging=$dest.staging.$$
rm -rf "$staging"
mkdir -p "$staging"
trap 'rm -rf "$staging"' EXIT
cp -r rtl tb tests model scripts designs design.json "$staging/"

# Apply the patches
for patch in "$@"; do
    echo "eco-copy: applying $patch"
    patch -d "$staging" -p1 --batch --forward --no-backup-if-mismatch < "$patch" \
        || { echo "eco-copy: FAIL, $patch does not apply"; exit 1; }
done
if find "$staging" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco-copy: FAIL, a patch left rejected hunks"
    exit 1
fi

# Write the test cases with the patched generators
echo "eco-copy: writing the test cases of the patched copy"
(cd "$staging" && python3 tests/gen_port_cases.py > gen_port_cases.log 2>&1 && python3 tests/gen_top_cases.py > gen_top_cases.log 2>&1 \
        && python3 tests/gen_four_state_cases.py > gen_four_state_cases.log 2>&1) \
    || { echo "eco-copy: FAIL, a case generator failed, see its log in $staging"; trap - EXIT; exit 1; }
rm -f "$staging"/gen_*_cases.log

# Update the destination by content
mkdir -p "$dest"
rsync -rc --delete "$staging/" "$dest/"
echo "eco-copy: patched copy in $dest"
