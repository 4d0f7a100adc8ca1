#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation through every chain of a netlist
# ============================================================================
# Usage: tests/scan_shift/run.sh part|top|bad
# PART_NETLIST and TOP_NETLIST name other netlists than the final ones,
# and SIMULATOR=icarus runs the four-state Icarus, about six times slower.

set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan_shift/run.sh part|top|bad}
here=tests/scan_shift
build=build/scan_shift
models=$build/models
kit=${KIT_DIR:-build/kit/asap7}
python=${PYTHON_EXE:-python3}
simulator=${SIMULATOR:-verilator}
threads=4

part_netlist=${PART_NETLIST:-build/corvus_part/final.v}
top_netlist=${TOP_NETLIST:-build/corvus_sf/final.v}
sram_models=(models/fakeram_256x64.sv models/fakeram7_128x64.sv)

closing() {
  echo "scan shift: $1"
  echo "scan shift: 0 chains, 0 flops, FAIL"
  exit 1
}

tools=(yosys tclsh "$python")
case $simulator in
  icarus)    tools+=(iverilog vvp) ;;
  verilator) tools+=(verilator make) ;;
  *)         closing "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || closing "$tool not found"
done
[ -f "$kit.done" ] || closing "no kit copy at $kit: run make kit"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions come from the Liberty files that the flow reads, at TT, for
# every threshold flavour of either level. Clock gates and cells without
# signal pins are written by scan_shift.py.
mapfile -t kit_files < <(KIT_DIR=$kit tclsh <<'EOF'
source flow/kit/asap7.tcl
set flavours {}
foreach block {corvus_part corvus_sf} {
  source flow/$block/setup.tcl
  set flavours [lsort -unique [concat $flavours $design_vts]]
}
foreach library [kit_cell_libs TT $flavours] { puts "liberty $library" }
foreach lef [kit_cell_lefs $flavours] { puts "lef $lef" }
EOF
)
libraries=()
lefs=()
for entry in "${kit_files[@]}"; do
  case $entry in
    liberty\ *) libraries+=("${entry#liberty }") ;;
    lef\ *)     lefs+=("${entry#lef }") ;;
  esac
done
[ ${#libraries[@]} -gt 0 ] && [ ${#lefs[@]} -gt 0 ] || closing "the kit lists no Liberty or LEF"

stamp=$( { sha256sum "$here/scan_shift.py"; ls -l "${libraries[@]}" "${lefs[@]}"; yosys -V; } | sha256sum)
if [ "$(cat "$models/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$models"
  mkdir -p "$models"
  reads=""
  for library in "${libraries[@]}"; do
    reads+="read_liberty -ignore_miss_func $library; "
  done
  yosys -q -l "$models/yosys.log" -p "${reads} write_verilog -noattr $models/cells.v" >/dev/null 2>&1 \
    || closing "Yosys could not write the cell models (see $models/yosys.log)"
  "$python" "$here/scan_shift.py" models --liberty "${libraries[@]}" --lef "${lefs[@]}" \
    --summary "$models/cells.json" --clock-gates "$models/clock_gates.v" \
    --physical "$models/physical.v" || closing "no cell summary"
  echo "$stamp" >"$models/stamp"
fi

# ----------------------------------------------------------------------------
# Read and trace
# ----------------------------------------------------------------------------
# trace OUT LEVEL TOP CLOCKS NETLIST...
trace() {
  local out=$1 level=$2 top=$3 clocks=$4
  shift 4
  local netlists=("$@")
  rm -rf "$out"
  mkdir -p "$out"

  # The flow may rewrite a netlist during the run, so both tools read one copy.
  copies=()
  mkdir -p "$out/netlists"
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || closing "$netlist is missing"
    copies+=("$out/netlists/$(echo "$netlist" | tr / _)")
    cp "$netlist" "${copies[-1]}"
  done
  echo "scan shift: $top from ${netlists[*]}"

  local reads=""
  for library in "${libraries[@]}"; do
    reads+="read_liberty -lib -ignore_miss_func $library; "
  done
  yosys -q -l "$out/read.log" -p "${reads}
    read_verilog -lib $models/physical.v;
    read_verilog -sv -lib ${sram_models[*]};
    read_verilog ${copies[*]};
    hierarchy -check -top $top;
    write_json $out/netlist.json" >/dev/null 2>&1 \
    || closing "Yosys can't read the netlist: $(grep -m1 ERROR "$out/read.log" || true)"

  # shellcheck disable=SC2086
  "$python" "$here/scan_shift.py" trace --cells "$models/cells.json" --json "$out/netlist.json" \
    --netlist "${netlists[@]}" --top "$top" --level "$level" --clocks $clocks \
    --allowed "$here/off_chain.txt" --out "$out" || true
  [ -f "$out/trace.json" ] || closing "no chains traced"
}

# ----------------------------------------------------------------------------
# Shift and report
# ----------------------------------------------------------------------------
# check OUT LEVEL TOP CLOCKS NETLIST...
check() {
  local out=$1
  trace "$@"
  local sources=("$models/cells.v" "$models/clock_gates.v" "$models/physical.v"
                 "${sram_models[@]}" "${copies[@]}" "$here/scan_shift_tb.sv")

  local start=$SECONDS
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb -I "$out" "${sources[@]}" \
      >"$out/compile.log" 2>&1 || closing "Icarus can't compile the netlist (see $out/compile.log)"
    vvp -n "$out/shift.vvp" >"$out/simulation.log" 2>&1 || true
  else
    verilator --binary --timing --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING \
      -j "$threads" --threads 1 -CFLAGS -O1 -I"$out" -Mdir "$out/verilator" \
      "${sources[@]}" >"$out/compile.log" 2>&1 \
      || closing "Verilator can't compile the netlist (see $out/compile.log)"
    "$out/verilator/Vscan_shift_tb" >"$out/simulation.log" 2>&1 || true
  fi
  echo "scan shift: $simulator compiled and shifted in $((SECONDS - start)) s"

  "$python" "$here/scan_shift.py" report --trace "$out/trace.json" --log "$out/simulation.log" \
    | tee "$out/report.txt"
}

# ----------------------------------------------------------------------------
# Spoiled partition netlists
# ----------------------------------------------------------------------------
# Each copy must fail, and for its own reason.
declare -A reasons=(
  [swap]='^3 flops on no chain$'
  [tie]='^scan_in\[0\] -> scan_out\[0\] .* FAIL  trace: ends after '
  [enable]='^scan_in\[0\] -> scan_out\[0\] .* FAIL  simulation: '
  [gate]=' FAIL  simulation: '
)

spoiled() {
  trace "$build/bad_source" part corvus_part clk "$part_netlist" >/dev/null
  grep -q "^chain .*flops [0-9]*  output [a-z]*$" "$build/bad_source/chains.txt" \
    || closing "the good netlist does not trace, so it can't be spoiled"

  local failures=0
  for kind in swap tie enable gate; do
    local out=$build/bad_$kind
    mkdir -p "$build/spoiled"
    local note
    note=$("$python" "$here/scan_shift.py" spoil --kind "$kind" --netlist "$part_netlist" \
      --chains "$build/bad_source/chains.txt" --out "$build/spoiled/$kind.v") \
      || closing "can't spoil the netlist: $note"
    local status=0
    ( check "$out" part corvus_part clk "$build/spoiled/$kind.v" ) >"$build/bad_$kind.log" 2>&1 || status=$?
    rm -rf "$out/verilator" "$out/netlists" "$out/netlist.json"
    if [ $status -eq 0 ]; then
      echo "FAIL  $kind: the check passed a spoiled netlist"
      failures=$((failures + 1))
    elif ! grep -q "^scan shift: .* FAIL$" "$build/bad_$kind.log"; then
      echo "FAIL  $kind: the check failed without its closing line (see $build/bad_$kind.log)"
      failures=$((failures + 1))
    elif ! grep -q -E "${reasons[$kind]}" "$build/bad_$kind.log"; then
      echo "FAIL  $kind: the check failed for another reason (see $build/bad_$kind.log)"
      failures=$((failures + 1))
    else
      echo "PASS  $kind: ${note#spoil: }, and the check fails"
      grep -E "${reasons[$kind]}" "$build/bad_$kind.log" | head -3 | sed 's/^/        /'
    fi
  done
  [ $failures -eq 0 ] || { echo "scan shift bad: $failures spoiled netlists not caught"; exit 1; }
  echo "scan shift bad: every spoiled netlist fails, as it should"
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
case $level in
  part) check "$build/part" part corvus_part "clk" "$part_netlist" ;;
  top)  check "$build/top" top corvus_sf "clk ring_clk" "$top_netlist" "$part_netlist" ;;
  bad)  spoiled ;;
  *)    closing "unknown level $level" ;;
esac
