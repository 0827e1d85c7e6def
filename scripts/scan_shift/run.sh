#!/usr/bin/env bash
# Scan shift simulation of one level: run.sh slice|top OUT_DIR [icarus|verilator]
set -uo pipefail

level=${1:-}
out=${2:-}
here=$(dirname "$0")
cell_dir=${CELL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
limit=${SIM_TIMEOUT:-1800}

fail() {
  echo "FAIL  scan shift $level: $*"
  exit 1
}

[[ -n $out ]] || fail "no output folder given"

case $level in
  slice)
    netlists=("${SLICE_NETLIST:-}")
    design=pwo_slice
    defines=()
    simulator=${3:-icarus}
    ;;
  top)
    netlists=("${TOP_NETLIST:-}" "${SLICE_NETLIST:-}")
    design=tain_pwo
    defines=(TOP_LEVEL)
    simulator=${3:-verilator}
    ;;
  *)
    fail "level must be slice or top"
    ;;
esac
for netlist in "${netlists[@]}"; do
  [[ -n $netlist && -f $netlist ]] || fail "missing netlist '$netlist'"
done
rm -rf "$out"
mkdir -p "$out"

# Chains
python3 "$here/scan_chains.py" --top "$design" --plusargs "$out/chains.args" "${netlists[@]}" | tee "$out/chains.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "chain trace, see $out/chains.txt"
read -r -a plusargs < "$out/chains.args"

# Cell models
# The SRAMs and the clock gate have their own models in sim/. Verilator gets
# nonblocking flop and latch models in place of the kit's UDPs.
replace=(--replace sim/ICGx1_ASAP7_75t_R.sv)
if [[ $simulator == verilator ]]; then
  replace+=(--replace "$here/verilator_cells.v")
fi
python3 "$here/cell_library.py" --cells "$cell_dir" "${replace[@]}" --output "$out/cells.v" "${netlists[@]}" \
  || fail "cell models"
sources=("$out/cells.v" sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
         "${netlists[@]}" "$here/scan_shift_tb.sv")

# Build and run
start=$SECONDS
case $simulator in
  icarus)
    iverilog -g2012 "${defines[@]/#/-D}" -s scan_shift_tb -o "$out/sim.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || fail "iverilog, see $out/build.log"
    timeout "$limit" vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
    status=$?
    ;;
  verilator)
    # Two-state: unknowns start as random values, so only Icarus can see an X
    verilator --binary --timing -O1 -CFLAGS -O1 -j 4 --build-jobs 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
      --x-assign unique --x-initial unique "${defines[@]/#/+define+}" \
      --top-module scan_shift_tb --Mdir "$out/obj" -o sim "${sources[@]}" > "$out/build.log" 2>&1 \
      || fail "verilator, see $out/build.log"
    timeout "$limit" "$out/obj/sim" "${plusargs[@]}" +verilator+seed+1 +verilator+rand+reset+2 > "$out/sim.log" 2>&1
    status=$?
    ;;
  *)
    fail "simulator must be icarus or verilator"
    ;;
esac
echo "$simulator: build and run in $((SECONDS - start)) s"

# Verdict
grep -E '^chain |^  chain |^(PASS|FAIL)  ' "$out/sim.log"
[[ $status -ne 124 ]] || fail "simulation did not finish in $limit s"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $out/sim.log"
grep -q '^FAIL' "$out/sim.log" && exit 1
grep -q '^PASS  scan shift' "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
