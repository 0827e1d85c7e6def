#!/usr/bin/env bash
# Builds the bench at a window depth of 128 and expects its runs across the sequence wrap to pass, and to fail with tb_slice_depth_fault.patch
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/tb_window_depth}
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

# A build of the RTL as it is, or with the patch of its own name
build() {
  local name=$1
  local dir=$out/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ "$name" != rtl ] && ! patch -s -d "$dir" -p1 < "tests/cases/tb_$name.patch"; then
    echo "FAIL  tb_$name.patch no longer applies to rtl/"
    return 1
  fi

  local sources=""
  for file in $files; do
    case $file in
      rtl/*) sources="$sources $dir/$file" ;;
      *) sources="$sources $file" ;;
    esac
  done
  if ! timeout 1500 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 --build-jobs 3 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$dir/obj" --top-module tain_pwo_tb -o bench \
      -DPWO_WINDOW_DEPTH=128 \
      sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
      $sources tb/pwo_tb_pkg.sv tb/pwo_tb_ring.sv tb/tain_pwo_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL  the bench did not build on $name at a window depth of 128, see $dir/build.log"
    return 1
  fi
}

# The sustained run is judged at a 48-cycle grant bound, which a window of
# 128 allows at full load
arguments() {
  case $1 in
    sustained) echo "+test=sustained +grant_bound=48" ;;
    *) echo "+test=$1" ;;
  esac
}

expect_pass() {
  local test=$1
  local log=$out/rtl/$test.log
  timeout 300 "$out/rtl/obj/bench" $(arguments "$test") +period_ns=1.176 > "$log" 2>&1
  if grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL  run $test at a window depth of 128: $(grep -m 1 "^BENCH FAIL" "$log" || echo "no verdict"); see $log"
    status=1
  else
    echo "PASS  run $test at a window depth of 128: $(grep -m 1 -E "^run $test: [0-9]+ writes accepted" "$log")"
  fi
}

# Each run must end in BENCH FAIL, with the message of its own check
expect_fail() {
  local name=$1 test=$2 pattern=$3 what=$4
  local log=$out/$name/$test.log
  timeout 300 "$out/$name/obj/bench" $(arguments "$test") +period_ns=1.176 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "FAIL  run $test passed with $what"
    status=1
  elif ! grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL  run $test ended without a verdict, see $log"
    status=1
  elif ! grep -qE "$pattern" "$log"; then
    echo "FAIL  run $test failed, but not on $what; see $log"
    status=1
  else
    echo "PASS  run $test catches $what: $(grep -m 1 -E "$pattern" "$log")"
  fi
}

if build rtl; then
  for test in wrap sustained burst; do
    expect_pass "$test"
  done
else
  status=1
fi

order="llc[0-7] write-back tag [0-9]+, expected seq [0-9]+ tag [0-9]+ \(sequence order\)"
lost="no write accepted or written back for 1500 cycles|was never written back"
if build slice_depth_fault; then
  expect_fail slice_depth_fault wrap "$order|$lost" "slices held at a window depth of 256"
  expect_fail slice_depth_fault sustained "$order|$lost" "slices held at a window depth of 256"
  expect_fail slice_depth_fault burst "$order|$lost" "slices held at a window depth of 256"
else
  status=1
fi
exit $status
