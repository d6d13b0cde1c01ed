#!/usr/bin/env bash
# Patched copy of the RTL and bench for release 2.0: ECO 1's and ECO 2's patches, then the memory clock gates
# and the upsampler mend in two patches, with its own design description. The bench takes no patch of its own.
set -euo pipefail

[[ $# -eq 1 ]] || { echo "usage: $0 SOURCE_DIR" >&2; exit 2; }
source_dir=$1
python=${PYTHON:-python3}

rm -rf "$source_dir"
mkdir -p "$source_dir"

# Copy what design.json names, under the same relative paths
mapfile -t files < <($python -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
cp --parents "${files[@]}" "$source_dir/"

# Patches, in order: ECO 1's RTL and bench, ECO 2's, then release 2.0's RTL
for patch_file in eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/rtl4.patch eco/rtl5.patch; do
  [[ -f $patch_file ]] || { echo "r2-source: missing $patch_file"; exit 1; }
  patch --no-backup-if-mismatch --forward --batch -s -d "$source_dir" -p1 < "$patch_file" \
    || { echo "r2-source: $patch_file does not apply"; exit 1; }
done

# design.json of the patched copy: the same design, with RTL and bench paths in the copy
$python - "$source_dir" <<'PYTHON'
import json
import sys

source_dir = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source_dir}/{design['model']}"
with open(f"{source_dir}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "r2-source: patched copy in $source_dir"
