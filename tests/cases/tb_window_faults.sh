#!/usr/bin/env bash
# Builds the bench on slice RTL with the faults of tb_window_faults.patch and expects each run to catch its own
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/tb_window_faults}
rm -rf "$out"
mkdir -p "$out"

# Faulty copy of the RTL
cp -r rtl "$out/rtl"
if ! patch -s -d "$out" -p1 < tests/cases/tb_window_faults.patch; then
  echo "FAIL  tb_window_faults.patch no longer applies to rtl/"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  case $file in
    rtl/*) sources="$sources $out/$file" ;;
    *) sources="$sources $file" ;;
  esac
done

# The window's own assertion also fires on the early-grant fault. It is left
# out here, since these runs judge the bench's checks, not the RTL's.
if ! timeout 1200 verilator --binary --no-assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj" --top-module tain_pwo_tb -o bench \
    sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
    $sources tb/pwo_tb_pkg.sv tb/pwo_tb_ring.sv tb/tain_pwo_tb.sv > "$out/build.log" 2>&1; then
  echo "FAIL  the bench did not build, see $out/build.log"
  exit 1
fi

# Each run must end in BENCH FAIL, with the message of its own check
status=0
expect() {
  local test=$1 pattern=$2 what=$3
  timeout 300 "$out/obj/bench" +test="$test" +period_ns=1.176 > "$out/$test.log" 2>&1
  if grep -q "^BENCH PASS" "$out/$test.log"; then
    echo "FAIL  run $test passed with $what"
    status=1
  elif ! grep -q "^BENCH FAIL" "$out/$test.log"; then
    echo "FAIL  run $test ended without a verdict, see $out/$test.log"
    status=1
  elif ! grep -qE "$pattern" "$out/$test.log"; then
    echo "FAIL  run $test failed, but not on $what; see $out/$test.log"
    status=1
  else
    echo "PASS  run $test catches $what: $(grep -m 1 -E "$pattern" "$out/$test.log")"
  fi
}

expect wrap "llc0 write-back (of seq [0-9]+ before it and every older write were committed|of seq [0-9]+ [0-9]+ cycles after the last grant)" \
  "a window index that commits without its grant"
expect recall "new request of returned seq [0-9]+ has address" "a queue lookup that drops an address bit"
exit $status
