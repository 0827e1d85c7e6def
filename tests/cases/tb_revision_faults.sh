#!/usr/bin/env bash
# Builds the bench on RTL copies with one deliberate fault each and expects the runs named to catch it
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/tb_revision_faults}
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

# A build takes the patch of its own name, or the patches named after it
build() {
  local name=$1
  shift
  local dir=$out/$name
  local patches=${*:-$name}
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  for fault in $patches; do
    if ! patch -s -d "$dir" -p1 < "tests/cases/tb_$fault.patch"; then
      echo "FAIL  tb_$fault.patch no longer applies to rtl/"
      return 1
    fi
  done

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
      $sources tb/pwo_tb_pkg.sv tb/pwo_tb_ring.sv tb/tain_pwo_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL  the bench did not build on $patches, see $dir/build.log"
    return 1
  fi
}

# Each run must end in BENCH FAIL, with the message of its own check
expect() {
  local name=$1 test=$2 pattern=$3 what=$4
  local log=$out/$name/$test.log
  timeout 300 "$out/$name/obj/bench" +test="$test" +period_ns=1.176 > "$log" 2>&1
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

if build gate_free_fault; then
  expect gate_free_fault sparse "slice [0-9]+ stopped at seq [0-9]+" "an index free behind a closed block gate"
  expect gate_free_fault wrap "slice [0-9]+ stopped at seq [0-9]+|no write accepted or written back" "an index free behind a closed block gate"
else
  status=1
fi

if build started_recall_fault; then
  expect started_recall_fault recall "llc[0-9] return of tag [0-9]+ without a recall|returned [0-9]+ lines of released writes" \
    "a recall answered by a return after its write-back has started"
else
  status=1
fi

if build credit_recall_fault; then
  expect credit_recall_fault recall "llc0 no return within 64 cycles of the recall of unreleased seq [0-9]+" \
    "a recall that waits for the request credit of the write returned before it"
else
  status=1
fi

if build lost_stash_fault; then
  expect lost_stash_fault recall "llc[0-9] no return within 64 cycles of the recall of unreleased seq [0-9]+" \
    "a recall dropped while the unit still waits on the one before"
else
  status=1
fi

if build ctrl_bit_fault; then
  expect ctrl_bit_fault ring "ring_out byte 2 of frame [0-9]+ is [0-9a-f]+, expected" "a CTRL bit stuck at 0 in the top node"
else
  status=1
fi

if build ctrl_reset_fault; then
  expect ctrl_reset_fault ring_reset "ring_out byte 2 of frame [0-9]+ is [0-9a-f]+, expected" "CTRL bits that a ring reset leaves as they were"
else
  status=1
fi

# The two faults of this build act in different runs, one each
if build register_faults read_only_write_fault ring_reset_config_fault; then
  expect register_faults ring "ring_out byte 2 of frame [0-9]+ is [0-9a-f]+, expected" "a write to a read-only register that loads CTRL"
  expect register_faults ring_reset "rp1_ready is high while the port is disabled" "a ring reset that puts the top's applied CTRL back to its default"
else
  status=1
fi

if build address_alias_fault; then
  expect address_alias_fault ring "ring_out byte 3 of frame [0-9]+ is 01, expected 02" "a write above address 3 that is taken as a write to CTRL"
else
  status=1
fi
exit $status
