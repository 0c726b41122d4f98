#!/usr/bin/env bash
# RTL_DIR replaces rtl/, for a copy.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${XCHECK_DIR:-build/checks/xcheck}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build"

fail() {
  echo "xcheck: FAIL, $1"
  exit 1
}

command -v iverilog > /dev/null || fail "no iverilog"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list of design.json"

# RTL COPY
# Icarus has no $past, so the copy compiled here has 1'b0 in place of each
# call, and -gno-assertions drops the assertions that those calls guard.
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
python3 - "$rtl_dir" "$build/rtl" $files << 'END' || fail "cannot copy the RTL from $rtl_dir"
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
for name in sys.argv[3:]:
    text = (source / pathlib.Path(name).name).read_text()
    pieces, at = [], 0
    while (start := text.find("$past(", at)) >= 0:
        depth, end = 0, start + len("$past")
        while True:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        pieces += [text[at:start], "1'b0"]
        at = end
    (target / pathlib.Path(name).name).write_text("".join(pieces) + text[at:])
END
files=${files//rtl\//$build/rtl/}

# BUILD
if ! iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb \
    $files tb/models/*.v scripts/xcheck_tb.sv > "$build/build.log" 2>&1; then
  grep -v 'constant selects in always_\|cannot be synthesized' "$build/build.log" | head -n 20
  fail "the RTL and bench do not compile in Icarus; see $build/build.log"
fi

# FOUR-STATE RUN
problems=()
timeout 1200 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$build/xcheck.log"
result=$(grep '^XCHECK \(PASS\|FAIL\)' "$build/xcheck.log" | tail -n 1)
if [[ $status -ne 0 ]]; then
  fail "vvp ended with status $status; see $build/xcheck.log"
fi
case $result in
  "XCHECK PASS"*) four_state=${result#XCHECK PASS: } ;;
  "XCHECK FAIL"*) problems+=("four-state run: ${result#XCHECK FAIL: }") ;;
  *) fail "no result line in $build/xcheck.log" ;;
esac

# POWER-UP RUNS
# Icarus takes an unknown branch condition as false, so a register left out
# of the reset can pass the four-state run. The same stimulus is run here
# from six register fills (zeros, ones and four random ones), and every run
# must give the same port trace and memory contents as the zero fill.
command -v verilator > /dev/null || fail "no verilator"
powerup=$build/powerup
rm -rf "$powerup"
mkdir -p "$powerup"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=${sources//rtl\//$rtl_dir/}

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 3 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module xcheck_powerup_tb -Mdir "$powerup/obj" \
    -o xcheck_powerup_tb $sources tb/models/*.v scripts/xcheck_powerup_tb.sv \
    > "$powerup/build.log" 2>&1; then
  tail -n 20 "$powerup/build.log"
  fail "the RTL and power-up bench do not build in Verilator; see $powerup/build.log"
fi

# The error limit keeps a run going past an assertion, so that assertions
# fired before the reset reaches a register, while the fill is still acting,
# can be told from those fired after the pins are released.
fills=(zeros ones 1 2 3 4)
unfinished=()
asserted=()
for fill in "${fills[@]}"; do
  case $fill in
    zeros) fill_args="+verilator+rand+reset+0" ;;
    ones) fill_args="+verilator+rand+reset+1" ;;
    *) fill_args="+verilator+rand+reset+2 +verilator+seed+$fill" ;;
  esac
  log=$powerup/run_$fill.log
  timeout 300 "$powerup/obj/xcheck_powerup_tb" $fill_args +verilator+error+limit+1000000 \
    +trace="$powerup/trace_$fill.txt" > "$log" 2>&1
  status=$?
  ending=$(grep '^XRESET \(END\|STUCK\|FAIL\)' "$log" | tail -n 1)
  errors=$(awk '/^XRESET RELEASE/ { released = 1 } released && /%Error/' "$log")
  echo "XRESET fill $fill: ${ending:-no result line, status $status}"
  if [[ $status -ne 0 || $ending != "XRESET END"* ]]; then
    unfinished+=("$fill")
  fi
  if [[ -n $errors ]]; then
    echo "$errors" | head -n 2
    asserted+=("$fill")
  fi
done

# A zero fill and a one fill that print the same unreset registers mean the
# fill did not happen, and equal traces would prove nothing.
zeros_powerup=$(grep '^XRESET POWERUP' "$powerup/run_zeros.log")
ones_powerup=$(grep '^XRESET POWERUP' "$powerup/run_ones.log")
if [[ -z $zeros_powerup || $zeros_powerup == "$ones_powerup" ]]; then
  fail "the zero and one fills left the same unreset registers ($zeros_powerup), so the runs prove nothing"
fi

[[ -s $powerup/trace_zeros.txt ]] || fail "no trace from the zero fill"
trace_lines=$(wc -l < "$powerup/trace_zeros.txt")
differing=()
first_difference=""
for fill in "${fills[@]:1}"; do
  if ! cmp -s "$powerup/trace_zeros.txt" "$powerup/trace_$fill.txt"; then
    position=$(diff "$powerup/trace_zeros.txt" "$powerup/trace_$fill.txt" | head -n 1)
    position=${position%%[acd,]*}
    echo "XRESET fill $fill differs from the zero fill from trace line $position:"
    diff "$powerup/trace_zeros.txt" "$powerup/trace_$fill.txt" | grep '^[<>]' | head -n 4 | cut -c 1-160
    differing+=("$fill")
    first_difference=${first_difference:-" (first at line $position of fill $fill)"}
  fi
done

# RESULT
if [[ ${#unfinished[@]} -ne 0 ]]; then
  problems+=("fills ${unfinished[*]}: run not finished")
fi
if [[ ${#asserted[@]} -ne 0 ]]; then
  problems+=("fills ${asserted[*]}: assertion errors after the reset")
fi
if [[ ${#differing[@]} -ne 0 ]]; then
  problems+=("fills ${differing[*]}: trace differs from the zero fill$first_difference")
fi
if [[ ${#problems[@]} -ne 0 ]]; then
  summary=$(printf '%s; ' "${problems[@]}")
  fail "${summary%; }"
fi
echo "xcheck: PASS, $four_state; ${#fills[@]} register fills gave the same $trace_lines-line port and memory trace"
