#!/bin/bash
# Four-state reset simulation of the recombiner in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# With --negative (or FOURSTATE_NEGATIVE=1) the bench runs on a copy of the
# RTL that lacks one reset, and it passes only if every run catches that.
negative="${FOURSTATE_NEGATIVE:-0}"
if [ "${1:-}" = "--negative" ]; then
  negative=1
elif [ -n "${1:-}" ]; then
  echo "usage: $0 [--negative]" >&2
  exit 2
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FOURSTATE FAIL: FLOW_HOME is not set, so the kit models cannot be found"
  exit 1
fi

out=build/fourstate
kit="$FLOW_HOME/platforms/asap7/verilog"
mkdir -p "$out/models"

# SRAM models
# Icarus does not take the timing blocks, so run-time copies drop them. The
# kit models OR a write into the old word, and the copies overwrite it as
# the macro does.
for macro in fakeram7_256x32 fakeram_256x64 fakeram_256x128; do
  sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
      -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
      "$kit/$macro.v" > "$out/models/$macro.v"
  if grep -q 'mem\[addr_in\]);' "$out/models/$macro.v" || grep -q specify "$out/models/$macro.v"; then
    echo "FOURSTATE FAIL: the model copy of $macro was not corrected"
    exit 1
  fi
done

# Clock gate model
# The kit cell clocks its latch from delayed_ nets that only the timing block
# drives. With the block gone they would float and every gated register would
# stay unknown, so the copy ties them to the pins.
cells="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {keep = 1} keep {print} keep && /^endprimitive/ {exit}' "$cells"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$cells" \
    | sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
          -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/'
} > "$out/models/ICGx1_ASAP7_75t_R.v"
if ! grep -q 'delayed_CLK = CLK' "$out/models/ICGx1_ASAP7_75t_R.v"; then
  echo "FOURSTATE FAIL: the clock gate model could not be prepared"
  exit 1
fi

# RTL, or the broken copy
rtl=rtl
if [ "$negative" = 1 ]; then
  rtl="$out/rtl_negative"
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.v rtl/*.vh "$rtl/"
  sed -i "/^      refill_done <= 1'b0;/d" "$rtl/recombiner_ahb_slave.v"
  if cmp -s rtl/recombiner_ahb_slave.v "$rtl/recombiner_ahb_slave.v"; then
    echo "FOURSTATE FAIL: the negative copy is unchanged"
    exit 1
  fi
  echo "Negative test: reset of refill_done removed in $rtl/recombiner_ahb_slave.v"
fi

# Build
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s recombiner_fourstate_tb -I "$rtl" \
    tests/fourstate/recombiner_fourstate_tb.v "$out"/models/*.v "$rtl"/*.v; then
  echo "FOURSTATE FAIL: the bench did not build"
  exit 1
fi

# One run for each order of reset release
# A run passes only if vvp ends cleanly and the bench prints its pass line.
passed=0
caught=0
for order in rst_n_first hresetn_first; do
  log="$out/$order.log"
  [ "$negative" = 1 ] && log="$out/${order}_negative.log"
  echo "Run $order"
  status=0
  vvp -n "$out/fourstate.vvp" "+$order" > "$log" 2>&1 || status=$?
  grep -v -e '^warning: ce_in' -e '\$finish called' -e '^FATAL' -e '^ *Time:' "$log" || true
  if [ "$status" = 0 ] && grep -q '^FOURSTATE PASS$' "$log" && ! grep -q '^FAIL at' "$log"; then
    passed=$((passed + 1))
  elif grep -q '^FAIL at' "$log"; then
    caught=$((caught + 1))
  fi
done

if [ "$negative" = 1 ]; then
  if [ "$caught" = 2 ]; then
    echo "FOURSTATE NEGATIVE PASS: both runs caught the missing reset"
    exit 0
  fi
  echo "FOURSTATE NEGATIVE FAIL: $((2 - caught)) of 2 runs missed the missing reset"
  exit 1
fi

if [ "$passed" = 2 ]; then
  echo "FOURSTATE PASS: 2 of 2 runs"
  exit 0
fi
echo "FOURSTATE FAIL: $((2 - passed)) of 2 runs failed, logs in $out"
exit 1
