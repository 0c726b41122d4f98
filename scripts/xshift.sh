#!/usr/bin/env bash
# Four-state shift and capture on the patched top's netlist: every register
# starts unknown, the chains are shifted with scan_en high, and one capture
# follows. The spike enable bits must be at one from the first core edge of
# the shift, while the registers that the chains have not reached are still
# unknown, and every capture behind them known after the capture
# (specification, "Scan of the spike enable"). INPUT is the top's netlist, PARTITION_LEF the partition's
# abstract; the partitions are modelled by their ports (scripts/xshift.tcl).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
input=${INPUT:-build/signoff/pawnee_npe_spike_enable/layout/final.v}
partition_lef=${PARTITION_LEF:-build/abstract/npe_partition.lef}
build=${XSHIFT_DIR:-build/checks/xshift}
export TECH_SETUP=${TECH_SETUP:-build/tech/tech.tcl}
mkdir -p "$build"

fail() {
  echo "xshift: FAIL, $1"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$TECH_SETUP" "$input" "$partition_lef"; do
  [[ -f $file ]] || fail "no $file"
done

# CHECKS AND PARTITION MODEL
INPUT=$input PARTITION_LEF=$partition_lef OUTPUT=$build/xshift_checks.svh STUB=$build/npe_partition_ports.v \
  openroad -exit -no_splash scripts/xshift.tcl > "$build/map.log" 2>&1
status=$?
grep '^xshift map\|^XSHIFT MAP' "$build/map.log"
[[ $status -eq 0 && -f $build/xshift_checks.svh ]] || fail "no checks written; see $build/map.log"

# CELL MODELS
# As for the scan-shift bench: the kit's Liberty functions, and a latch model
# for the clock gates, which read_liberty skips.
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
for cell in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$input" | sort -u); do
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

# BUILD AND RUN
if ! iverilog -g2012 -o "$build/xshift.vvp" -s xshift_tb -I "$build" \
    "$build/cells.v" "$build/clock_gates.v" "$build/npe_partition_ports.v" "$input" \
    scripts/xshift_tb.sv > "$build/build.log" 2>&1; then
  grep -i 'error' "$build/build.log" | head -n 10
  fail "Icarus build failed; see $build/build.log"
fi
timeout 1800 vvp -n "$build/xshift.vvp" > "$build/run.log" 2>&1
status=$?
grep '^XSHIFT' "$build/run.log"
result=$(grep '^XSHIFT \(PASS\|FAIL\)' "$build/run.log" | tail -n 1)
[[ $status -eq 0 ]] || fail "vvp ended with status $status; see $build/run.log"
case $result in
  "XSHIFT PASS"*) echo "xshift: PASS, ${result#XSHIFT PASS: } ($input)" ;;
  "XSHIFT FAIL"*) fail "${result#XSHIFT FAIL: } ($input)" ;;
  *) fail "no result line in $build/run.log" ;;
esac
