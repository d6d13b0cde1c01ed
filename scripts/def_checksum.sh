#!/usr/bin/env bash
# DEF checksum without the header (every line up to UNITS), against a committed list of "name checksum"
set -euo pipefail

[[ $# -eq 3 ]] || { echo "usage: $0 CHECKSUM_LIST NAME DEF" >&2; exit 2; }
list=$1
name=$2
def=$3

[[ -f $list ]] || { echo "def-checksum: no list $list"; exit 1; }
[[ -s $def ]] || { echo "def-checksum: FAIL $name, no DEF $def"; exit 1; }
grep -q '^UNITS ' "$def" || { echo "def-checksum: FAIL $name, $def has no UNITS line"; exit 1; }

expected=$(awk -v name="$name" '$1 == name { print $2 }' "$list")
[[ -n $expected ]] || { echo "def-checksum: FAIL $name, not in $list"; exit 1; }
actual=$(sed '1,/^UNITS /d' "$def" | sha256sum | cut -d' ' -f1)

if [[ $actual == "$expected" ]]; then
  echo "def-checksum: PASS $name $actual"
else
  echo "def-checksum: FAIL $name $actual, committed $expected"
  exit 1
fi
