#!/bin/bash
# ============================================================================
# xcheck.sh : Icarus four-state run, control outputs after reset
# ============================================================================

set -u

# Project root, this checkout unless named
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work="$root/build/xcheck"
kit="${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow}/platforms/asap7/verilog"
mkdir -p "$work"

# Kit SRAM models: plain write in place of the kit's OR write, timing placeholders dropped
for macro in fakeram7_256x34 fakeram_256x64; do
  if [ ! -f "$kit/$macro.v" ]; then
    echo "XCHECK FAIL: kit model $kit/$macro.v not found"
    exit 1
  fi
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v"; then
    echo "XCHECK FAIL: write of $macro.v not corrected"
    exit 1
  fi
done

# RTL copy without concurrent assertions, which Icarus cannot parse
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
python3 - "$root/rtl" "$work/rtl" <<'STRIP'
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
start = re.compile(r'(\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b')
for path in sorted(source.rglob('*.sv')):
    text = path.read_text()
    kept = []
    position = 0
    for match in start.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text):
            if text[end] == '(':
                depth += 1
            elif text[end] == ')':
                depth -= 1
            elif text[end] == ';' and depth == 0:
                break
            end += 1
        kept.append(text[position:match.start()])
        kept.append('\n' * text[match.start():end + 1].count('\n'))
        position = end + 1
    kept.append(text[position:])
    (target / path.name).write_text(''.join(kept))
STRIP

# Packages first, then the rest of the RTL
sources="$work/rtl/atc_pkg.sv $work/rtl/atc_slice_pkg.sv"
for file in "$root"/rtl/common/*.sv "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv; do
  case "$file" in
    */atc_pkg.sv|*/atc_slice_pkg.sv) ;;
    *) sources="$sources $work/rtl/$(basename "$file")" ;;
  esac
done

iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" $sources \
  "$work/fakeram7_256x34.v" "$work/fakeram_256x64.v" \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tb/xcheck_tb.sv" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E 'error|syntax' "$work/compile.log" | head -20
  echo "XCHECK FAIL: iverilog exit status $status"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^XCHECK' "$work/run.log"
if [ $status -ne 0 ] || ! tail -n 5 "$work/run.log" | grep -q '^XCHECK PASS'; then
  echo "XCHECK FAIL: vvp exit status $status, see $work/run.log"
  exit 1
fi
exit 0
