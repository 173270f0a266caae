#!/bin/bash
# Growth of the listed miss of the reorder case pairs with the number of row siblings that return
# together (specification, section "Reorder-buffer pair choice", "Remaining pattern").
# The bench is built once with a plusarg that sets the case's sibling count (16 in the bench), then
# test=reorder runs once per count and the case's figure is printed. A run that does not end with
# BENCH PASS, or that prints no figure for the case, fails the script.
set -u
cd "$(dirname "$0")/../../.."

work=${PAIRS_DIR:-build/pairs_growth}
jobs=${PAIRS_JOBS:-2}
limit=${PAIRS_TIMEOUT:-300}
verilator=${VERILATOR:-verilator}
counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(4 8 12 16 24 32 40 48 56)

flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY
       --x-initial unique --x-assign unique --top-module frg_tb -j "$jobs"
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
models=(rtl/models/fakeram7_128x64.v tb/models/ICGx2_ASAP7_75t_L.v)

# The bench is built again only when the content of its inputs changes
mkdir -p "$work"
inputs=$(cat rtl/*.v "${models[@]}" tb/*.sv tests/cases/pairs_growth/siblings_plusarg.patch | sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/frg_tb" ] || [ "$(cat "$work/inputs.sha256" 2>/dev/null)" != "$inputs" ]; then
  rm -rf "$work/tb" "$work/obj" "$work/inputs.sha256"
  cp -r tb "$work/tb"
  if ! patch -s -p1 -d "$work" < tests/cases/pairs_growth/siblings_plusarg.patch; then
    echo "pairs_growth: FAIL, the patch does not apply"
    exit 1
  fi
  bench=("$work/tb/frg_ref_pkg.sv" "$work/tb/frg_tb_pkg.sv" "$work/tb/frg_tb.sv")
  if ! "$verilator" "${flags[@]}" --Mdir "$work/obj" -o frg_tb rtl/*.v "${models[@]}" "${bench[@]}" \
      > "$work/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/build.log"
    echo "pairs_growth: FAIL, the bench did not build"
    exit 1
  fi
  echo "$inputs" > "$work/inputs.sha256"
fi

failed=0
echo "siblings  reorder_pairs_latency_max"
for n in "${counts[@]}"; do
  log=$work/siblings_$n.log
  timeout "$limit" "$work/obj/frg_tb" +test=reorder +seed=5 +period_ns=0.943 "+pairs_siblings=$n" > "$log" 2>&1
  figure=$(sed -n 's/^FIGURE reorder_pairs_latency_max \([0-9][0-9]*\)$/\1/p' "$log")
  if grep -q 'BENCH FAIL' "$log" ||
     ! grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    echo "$n: FAIL, the run did not pass, see $log"
    grep -m 3 'BENCH FAIL' "$log"
    failed=$((failed + 1))
  elif [ -z "$figure" ]; then
    echo "$n: FAIL, no figure reorder_pairs_latency_max in $log"
    failed=$((failed + 1))
  else
    printf '%8s  %s\n' "$n" "$figure"
  fi
done
[ "$failed" -eq 0 ] || { echo "pairs_growth: FAIL, $failed of ${#counts[@]} runs failed"; exit 1; }
echo "pairs_growth: PASS"
