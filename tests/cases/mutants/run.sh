#!/bin/bash
# Planted faults: each patch must make its bench run fail or hang
set -u
cd "$(dirname "$0")/../../.."

work=${MUTANT_DIR:-build/mutants}
jobs=${MUTANT_JOBS:-4}
limit=${MUTANT_TIMEOUT:-300}
verilator=${VERILATOR:-verilator}
run_args="+test=reorder +seed=5 +period_ns=0.943"

# Build options as for the bench runs on the RTL
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY
       --x-initial unique --x-assign unique --top-module frg_tb -j "$jobs"
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
models=(rtl/models/fakeram7_128x64.v tb/models/ICGx2_ASAP7_75t_L.v)
bench=(tb/frg_ref_pkg.sv tb/frg_tb_pkg.sv tb/frg_tb.sv)

# Every patch here, or those named on the command line
patches=("$@")
[ ${#patches[@]} -gt 0 ] || patches=(tests/cases/mutants/*.patch)

missed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"

  if ! patch -s -p1 -d "$dir" < "$patch"; then
    echo "$name: FAIL, the patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  if ! "$verilator" "${flags[@]}" --Mdir "$dir/obj" -o frg_tb "$dir"/rtl/*.v "${models[@]}" "${bench[@]}" \
      > "$dir/build.log" 2>&1; then
    grep -m 5 '%Error' "$dir/build.log"
    echo "$name: FAIL, the bench did not build"
    missed=$((missed + 1))
    continue
  fi

  timeout "$limit" "$dir/obj/frg_tb" $run_args > "$dir/run.log" 2>&1
  status=$?

  # A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
  if ! grep -q 'BENCH FAIL' "$dir/run.log" &&
     grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$dir/run.log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    echo "$name: FAIL, the run passed with the fault in place"
    missed=$((missed + 1))
  elif [ "$status" -eq 124 ]; then
    echo "$name: caught, no result in $limit s"
  else
    echo "$name: caught: $(grep -m 1 'BENCH FAIL' "$dir/run.log")"
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "mutants: FAIL, $missed not caught"
  exit 1
fi
echo "mutants: PASS"
