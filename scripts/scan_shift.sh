#!/usr/bin/env bash
# LEVEL is npe_partition or pawnee_npe. INPUT is the level's netlist (.v) or
# database (.odb), by default its sign-off netlist; the top also needs
# PARTITION_INPUT, the partition's, linked into each of its eight instances.
# SCAN_PLUSARGS goes to the simulation (+scan_en_at=NS moves the rise of
# scan_en).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${LEVEL:-npe_partition}
input=${INPUT:-build/signoff/$level/layout/final.v}
partition_input=${PARTITION_INPUT:-build/signoff/npe_partition/layout/final.v}
build=${SCAN_DIR:-build/checks/scan/$level}
export TECH_SETUP=${TECH_SETUP:-build/tech/tech.tcl}
mkdir -p "$build"

fail() {
  echo "scan_shift $level: FAIL, $1"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool"
done
[[ -f $TECH_SETUP ]] || fail "no technology set-up $TECH_SETUP"

# NETLISTS
# A database is written out as Verilog first, without its physical cells.
netlist_of() {
  local path=$1 name=$2
  [[ -f $path ]] || fail "no netlist or database $path"
  netlist=$path
  if [[ $path == *.odb ]]; then
    netlist=$build/$name.v
    STEP=netlist INPUT=$path OUTPUT=$netlist openroad -exit -no_splash scripts/scan_shift.tcl \
      > "$build/$name.log" 2>&1 || fail "cannot write the netlist of $path; see $build/$name.log"
  fi
}

case $level in
  npe_partition)
    netlist_of "$input" partition
    netlists=$netlist
    define=""
    ;;
  pawnee_npe)
    netlist_of "$partition_input" partition
    netlists=$netlist
    netlist_of "$input" top
    netlists+=" $netlist"
    define="-DLEVEL_TOP"
    ;;
  *)
    fail "unknown level"
    ;;
esac

# CHAIN MAP
STEP=chains NETLISTS="$netlists" TOP=$level OUTPUT=$build/scan_chains_pkg.sv \
  openroad -exit -no_splash scripts/scan_shift.tcl > "$build/chains.log" 2>&1
status=$?
grep '^chain \|^SCAN MAP' "$build/chains.log"
[[ $status -eq 0 && -f $build/scan_chains_pkg.sv ]] || fail "no chain map; see $build/chains.log"

# CELL MODELS
# Functional models come from the kit's Liberty. Its clock gates are a
# statetable that read_liberty skips, so they get a latch model here.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    for lib in "$kit"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*; do
      [[ -f $lib ]] || fail "no Liberty for $group $flavour"
      commands+="read_liberty -ignore_miss_func $lib; "
    done
  done
done
yosys -q -p "$commands write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || fail "read_liberty failed; see $build/cells.log"
: > "$build/clock_gates.v"
for cell in $(grep '^ICG' "$build/masters.txt"); do
  cat >> "$build/clock_gates.v" << END
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
  reg    open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
END
done

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $define --top-module scan_shift_tb \
    -Mdir "$build/obj" -o scan_shift_tb \
    "$build/scan_chains_pkg.sv" "$build/cells.v" "$build/clock_gates.v" tb/models/fakeram_256x128.v \
    tb/models/fakeram7_256x32.v $netlists scripts/scan_shift_tb.sv > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -n 10
  fail "Verilator build failed; see $build/build.log"
fi

# RUN
timeout 1800 "$build/obj/scan_shift_tb" ${SCAN_PLUSARGS:-} > "$build/run.log" 2>&1
status=$?
grep '^SCAN' "$build/run.log"
result=$(grep '^SCAN \(PASS\|FAIL\)' "$build/run.log" | tail -n 1)
[[ $status -eq 0 ]] || fail "the simulation ended with status $status; see $build/run.log"
case $result in
  "SCAN PASS"*) echo "scan_shift $level: PASS, ${result#SCAN PASS: } ($input)" ;;
  "SCAN FAIL"*) fail "${result#SCAN FAIL: } ($input)" ;;
  *) fail "no result line in $build/run.log" ;;
esac
