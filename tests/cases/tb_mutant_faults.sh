#!/usr/bin/env bash
# Builds the bench on RTL copies with the change of one surviving mutant each and expects the run named to catch it
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/tb_mutant_faults}
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

# A second argument adds the root gate probe; the name clean builds rtl/ unchanged
build() {
  local name=$1 extra=${2:-}
  local dir=$out/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ "$name" != clean ] && ! patch -s -d "$dir" -p1 < "tests/cases/tb_$name.patch"; then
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
      sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
      $sources tb/pwo_tb_pkg.sv tb/pwo_tb_ring.sv tb/tain_pwo_tb.sv $extra > "$dir/build.log" 2>&1; then
    echo "FAIL  the bench did not build on tb_$name.patch, see $dir/build.log"
    return 1
  fi
}

# Each run must end in BENCH FAIL, with the message of its own check
expect() {
  local name=$1 test=$2 pattern=$3 what=$4
  shift 4
  local log=$out/$name/$test.log
  timeout 300 "$out/$name/obj/bench" +test="$test" +period_ns=1.176 "$@" > "$log" 2>&1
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

if build crossing_recall_fault; then
  expect crossing_recall_fault recall "llc[0-9] return of tag [0-9]+ without a recall" \
    "a recall in the cycle of its write-back that is answered by a return"
else
  status=1
fi

if build second_block_fault; then
  expect second_block_fault wrap "though one pointer step released both" \
    "an ack word without block 1 while the pointer is in block 0"
else
  status=1
fi

# With zeros at power-up the stale tag is 0 and the first write to slice 0
# already stops, so the run starts from all ones, as the mutant check does.
if build stale_tag_fault; then
  expect stale_tag_fault sparse "request of seq [0-9]+ never left|request of seq [0-9]+ left [0-9]+ cycles" \
    "a request held by the tag of the last write-back" +verilator+rand+reset+1
else
  status=1
fi

# The draw put this mutant in slice 5 alone, so the patch changes only that
# instance, which the phase must reach there.
if build held_retry_fault; then
  expect held_retry_fault recall "llc5 returned seq [0-9]+ sent no new request" \
    "a returned write that loses its place while it waits for a request credit"
else
  status=1
fi
# The root gate probe reaches inside the slices, which the sign-off bench may
# not, so it is checked here on the RTL alone: every run must still pass.
probe=tb/pwo_tb_gate_probe.sv
if build clean $probe; then
  for test in $(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do
    log=$out/clean/$test.log
    timeout 300 "$out/clean/obj/bench" +test="$test" +period_ns=1.176 > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
      echo "PASS  run $test with the root gate probe: $(grep -c "^root gate probe: slice" "$log") slices probed"
    else
      echo "FAIL  run $test fails with the root gate probe on rtl/, see $log"
      status=1
    fi
  done
else
  status=1
fi

if build root_gate_fault $probe; then
  expect root_gate_fault idle "slice 3 root clock gate open" \
    "the root gate's own terms stuck at 1 in slice 3"
else
  status=1
fi

if build writeback_busy_fault $probe; then
  expect writeback_busy_fault idle "slice 4 root clock gate open" \
    "the write-back's busy held high in slice 4"
else
  status=1
fi
exit $status
