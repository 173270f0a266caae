#!/usr/bin/env bash
# Strict parse and elaboration: lint_strict.sh FOLDER TOP... -- FILE...
set -u

iverilog=${IVERILOG:-iverilog}
folder=$1
shift
tops=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tops+=("$1")
  shift
done
[ $# -gt 0 ] && shift
if [ ${#tops[@]} -eq 0 ] || [ $# -eq 0 ]; then
  echo "lint-strict: FAIL no top or no source given"
  exit 1
fi

# Compiler version
version=$("$iverilog" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9][0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ]; then
  echo "lint-strict: FAIL no Icarus Verilog found as $iverilog"
  exit 1
fi

# Version 12, which Debian packages, binds a name declared after its use
# without an error, so it would pass the fault this parse is meant to catch.
if [ "$version" -lt 13 ]; then
  echo "lint-strict: FAIL Icarus Verilog $version accepts declaration after use, 13 or later is needed"
  exit 1
fi
echo "lint-strict: $($iverilog -V 2>&1 | head -n 1)"

# One elaboration a top
mkdir -p "$folder"
failed=()
for top in "${tops[@]}"; do
  log=$folder/$top.log
  "$iverilog" -g2012 -t null -s "$top" "$@" > "$log" 2>&1
  status=$?
  errors=$(grep -cE ': (error|syntax error)' "$log")

  if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
    echo "lint-strict: PASS $top"
    continue
  fi

  # The same fault repeats in every instance, so each message is shown once
  echo "lint-strict: FAIL $top (exit status $status, $errors error lines, see $log)"
  sed "s/ in \`[^']*'//" "$log" | awk '!seen[$0]++' | head -n 20
  failed+=("$top")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "lint-strict: FAIL ${failed[*]}"
  exit 1
fi
echo "lint-strict: PASS ${tops[*]}"
