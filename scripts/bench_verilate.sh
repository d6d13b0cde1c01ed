#!/usr/bin/env bash
# Verilator build of an extra bench against a patched source copy: bench_verilate.sh SRC_DIR OUT_DIR TOP BENCH_FILE
set -euo pipefail

[[ $# -eq 4 ]] || { echo "usage: $0 SRC_DIR OUT_DIR TOP BENCH_FILE" >&2; exit 2; }
src_dir=$1
out_dir=$2
top=$3
bench_file=$4
python=${PYTHON:-python3}

mapfile -t files < <($python -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$src_dir/design.json")
mkdir -p "$out_dir"

# The models stand in for the kit's cells and macros, as in the sign-off command's simulations
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${THREADS:-4}" \
  --Mdir "$out_dir" --top-module "$top" -o bench \
  models/ICGx1_ASAP7_75t_R.v models/fakeram7_256x32.v models/fakeram7_2048x39.v models/fakeram7_64x28.v \
  "${files[@]}" "$src_dir/tb/mce_ref_pkg.sv" "$bench_file" > "$out_dir/build.log" 2>&1 \
  || { tail -40 "$out_dir/build.log"; echo "bench_verilate: build of $top failed"; exit 1; }
echo "bench_verilate: $out_dir/bench"
