#!/usr/bin/env bash
# Content stamp: one hash over the files given and a settings line, rewritten only when it changes
# Temporary files are private to the call and renamed into place, so that two makes running side by
# side on one build folder never see each other's half-written stamp.
set -euo pipefail

[[ $# -ge 2 ]] || { echo "usage: $0 STAMP SETTINGS [FILE ...]" >&2; exit 2; }
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
files=$(mktemp "$stamp.files.XXXXXX")
new=$(mktemp "$stamp.new.XXXXXX")
trap 'rm -f "$files" "$new"' EXIT

sha256sum "$@" > "$files"
echo "$settings" | cat "$files" - | sha256sum > "$new"
mv -f "$files" "$stamp.files"
if ! cmp -s "$new" "$stamp"; then
  mv -f "$new" "$stamp"
fi
