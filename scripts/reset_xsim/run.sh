#!/usr/bin/env bash
# Four-state reset simulation in Icarus: run.sh rtl|netlist slice|top OUT_DIR
set -uo pipefail

view=${1:-}
level=${2:-}
out=${3:-}
here=$(dirname "$0")
cell_dir=${CELL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
limit=${SIM_TIMEOUT:-1800}

fail() {
  echo "FAIL  reset xsim $view $level: $*"
  exit 1
}

[[ -n $out ]] || fail "no output folder given"
case $level in
  slice) defines=() ;;
  top) defines=(-DTOP_LEVEL) ;;
  *) fail "level must be slice or top" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Sources
# The SRAMs and the clock gate have their own models in sim/, at both views.
memories=(sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv)
case $view in
  rtl)
    read -r -a rtl <<< "${RTL_FILES:-}"
    [[ ${#rtl[@]} -gt 0 ]] || fail "RTL_FILES is empty"
    for file in "${rtl[@]}"; do
      [[ -f $file ]] || fail "missing $file"
    done
    sources=("${rtl[@]}" sim/ICGx1_ASAP7_75t_R.sv "${memories[@]}")
    ;;
  netlist)
    netlists=("${SLICE_NETLIST:-}")
    [[ $level == top ]] && netlists=("${TOP_NETLIST:-}" "${SLICE_NETLIST:-}")
    for netlist in "${netlists[@]}"; do
      [[ -n $netlist && -f $netlist ]] || fail "missing netlist '$netlist'"
    done
    python3 "$here/../scan_shift/cell_library.py" --cells "$cell_dir" --replace sim/ICGx1_ASAP7_75t_R.sv \
      --output "$out/cells.v" "${netlists[@]}" || fail "cell models"
    sources=("$out/cells.v" "${memories[@]}" "${netlists[@]}")
    ;;
  *)
    fail "view must be rtl or netlist"
    ;;
esac

# Build and run
# Icarus has no concurrent assertions, and the RTL's are left to the bench.
start=$SECONDS
iverilog -g2012 -gsupported-assertions "${defines[@]}" -s reset_xsim_tb -o "$out/sim.vvp" \
  "${sources[@]}" "$here/reset_xsim_tb.sv" > "$out/build.log" 2>&1 || fail "iverilog, see $out/build.log"
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
echo "icarus: build and run in $((SECONDS - start)) s"

# Verdict
grep -E '^  cycle |^rp0_ready |^(PASS|FAIL)  ' "$out/sim.log"
[[ $status -ne 124 ]] || fail "simulation did not finish in $limit s"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $out/sim.log"
grep -q '^FAIL' "$out/sim.log" && exit 1
grep -q '^PASS  reset xsim' "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
