#!/usr/bin/env bash
# Wraps RTL check
set -uo pipefail

cd "$(dirname "$0")/.."
PATCHED=${WRAPS_RTL_PATCHED:-build/wraps/synth/results/asap7/mct/base/1_2_yosys.v}
RTL_DIR=${WRAPS_RTL_DIR:-build/wraps/src/rtl}
VARS=${WRAPS_RTL_VARS:-build/flow/vars.sh}
WORK=${WRAPS_RTL_WORK:-build/wraps/rtl_check}
FAULT=${WRAPS_RTL_FAULT:-0}
TIMEOUT=${WRAPS_RTL_TIMEOUT:-1800}
EGRESS='mct_egress$mct.u_egress'
SKID='mct_skid_buffer$mct.u_egress.u_skid'
GATE='mct_clock_gate$mct.u_egress.u_skid.u_clock_gate'
started=$SECONDS

fail() {
  echo "wraps-rtl: FAIL $* ($((SECONDS - started)) s)"
  exit 1
}

# Check the inputs
for file in "$PATCHED" "$VARS" eco/wraps/design.json; do
  [ -s "$file" ] || fail "missing $file"
done
set -a; . "$VARS"; set +a
[ -n "${SLOW_LIB_FILES:-}" ] || fail "no SLOW_LIB_FILES in $VARS"
rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' eco/wraps/design.json) \
  || fail "cannot read the file list of eco/wraps/design.json"
rtl_files=""
for file in $files; do
  file="$RTL_DIR/$(basename "$file")"
  [ -s "$file" ] || fail "missing $file"
  rtl_files="$rtl_files $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
done

# Break one egress gate on request
if [ "$FAULT" = 1 ]; then
  cp "$PATCHED" "$WORK/faulty.v"
  sed -i '/^module \\mct_egress\$mct\.u_egress /,/^endmodule/{0,/AND2x2_ASAP7_75t_L /s/AND2x2_ASAP7_75t_L /OR2x2_ASAP7_75t_L /}' "$WORK/faulty.v"
  cmp -s "$PATCHED" "$WORK/faulty.v" && fail "fault not placed"
  echo "wraps-rtl: fault run, one AND2 of the egress made an OR2 in $WORK/faulty.v"
  diff "$PATCHED" "$WORK/faulty.v" | grep '^[<>]' | head -2
  PATCHED=$WORK/faulty.v
fi
echo "wraps-rtl: patched netlist $PATCHED"
echo "wraps-rtl: RTL $RTL_DIR"

# Elaborate the RTL
echo "wraps-rtl: step 1, elaborating the patched mct_egress"
WRAPS_RTL_WORK=$WORK WRAPS_RTL_FILES="$rtl_files" WRAPS_RTL_STEP=gold \
  timeout "$TIMEOUT" yosys -q -l "$WORK/gold.log" -c scripts/wraps_rtl_check.tcl > /dev/null 2>&1 \
  || fail "elaboration, see $WORK/gold.log"

# Name the registers alike
# entry_data is the skid buffer's two-entry array; synthesis widened it to one memory word.
echo "wraps-rtl: step 2, matching flip-flops to RTL registers"
python3 scripts/wraps_rtl_check.py registers --netlist "$PATCHED" \
  --module "$EGRESS" --module "$SKID=u_skid." --module "$GATE=u_skid.u_clock_gate." \
  --elements u_skid.entry_data=2 --gold "$WORK/gold.il" --encodings "$WORK/fsm.enc" \
  --gate-out "$WORK/gate.v" --gold-out "$WORK/gold_named.il" --encodings-out "$WORK/equiv.enc" \
  || fail "register matching"
registers=$(grep -c '^  wire .*reg:' "$WORK/gold_named.il")

# Prove the egress
echo "wraps-rtl: step 3, proving the egress gates equal to the RTL (equiv_simple, equiv_induct)"
WRAPS_RTL_WORK=$WORK WRAPS_RTL_STEP=prove \
  timeout "$TIMEOUT" yosys -l "$WORK/prove.log" -c scripts/wraps_rtl_check.tcl > /dev/null 2>&1
proof=$?
grep -E '^(Found [0-9]+ \$equiv|  Of those|Found a total|Proved [0-9]+)' "$WORK/prove.log" | sed 's/^ */wraps-rtl:   /'
matched=$(grep -cE 'Presumably equivalent wires: .* -> (u_skid\.)?reg:' "$WORK/prove.log")
grep -q 'Presumably equivalent wires: .* -> u_skid.u_clock_gate.gated_clk$' "$WORK/prove.log" || proof=2
echo "wraps-rtl: $matched of $registers named registers compared"
[ "$matched" -eq "$registers" ] || proof=3

# Verdict
summary=$(grep -E '^  Of those cells' "$WORK/prove.log" | tail -1 | sed -E 's/^ *Of those cells ([0-9]+) are proven and ([0-9]+) are unproven\./\1 points proven, \2 unproven/')
[ "$proof" -eq 0 ] || fail "egress not proven equal to the RTL (code $proof): $summary, see $WORK/prove.log"
echo "wraps-rtl: PASS egress proven equal to the RTL ($summary, $((SECONDS - started)) s)"
