#!/usr/bin/env bash
# The project's own comparison scripts, each on a good and a bad input: every good input must pass and every bad
# one must fail with the script's own verdict. Uses committed files and small generated ones only.
set -uo pipefail
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# expect pass|fail NAME COMMAND...: the verdict, and for a failure the script's FAIL line
expect() {
  local want=$1 name=$2
  shift 2
  if "$@" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "own-scripts: FAIL $name: expected $want, got $got"
    sed 's/^/  /' "$work/out.txt" | tail -5
    status=1
    return
  fi
  if [ "$want" = fail ] && ! grep -q ": FAIL" "$work/out.txt"; then
    echo "own-scripts: FAIL $name: failed without its verdict"
    sed 's/^/  /' "$work/out.txt" | tail -5
    status=1
    return
  fi
  echo "own-scripts: $name: $got as expected: $(grep -m1 -e 'FAIL' -e 'PASS' "$work/out.txt")"
}

# Liberty port arcs: a view against itself, and release 1.2's against release 1.3's, whose out_tdata arcs differ
expect pass liberty-compare-same $PYTHON scripts/liberty_compare.py --reference views/wraps/mct_SS.lib \
  --view views/wraps/mct_SS.lib --tolerance-ps 0.1
expect fail liberty-compare-release $PYTHON scripts/liberty_compare.py --reference views/wraps/mct_SS.lib \
  --view views/mct_SS.lib --tolerance-ps 0.1

# Repeated views: two equal copies, then a copy whose memory derates stand in the other order
mkdir -p "$work/a" "$work/b" "$work/c"
cp views/wraps/mct_shift.sdc "$work/a/"
cp views/wraps/mct_shift.sdc "$work/b/"
awk '/^set_timing_derate .*get_lib_cells \{fakeram/ { held = held $0 "\n"; next } { print } \
  /^set_timing_derate .*get_lib_cells \{fakeregfile/ { count++; if (count == 4) printf "%s", held }' \
  views/wraps/mct_shift.sdc > "$work/c/mct_shift.sdc"
expect pass views-repeat-equal $PYTHON scripts/views_repeat.py --committed views/wraps --copies "$work/a" "$work/b" \
  --files mct_shift.sdc
expect fail views-repeat-order $PYTHON scripts/views_repeat.py --committed views/wraps --copies "$work/a" "$work/c" \
  --files mct_shift.sdc

# Net comparison of a margin round: a split net routed again passes, a clock net routed again fails
write_def() {
  cat > "$1" <<EOF
VERSION 5.8 ;
NETS 3 ;
- clk ( r1 CLK ) ( r2 CLK ) + USE CLOCK + ROUTED M2 ( 0 0 ) ( $2 0 ) ;
- n1 ( r1 Q ) ( m A ) + ROUTED M2 ( 0 10 ) ( $3 10 ) ;
- n2 ( r2 Q ) ( r3 D ) + ROUTED M3 ( 5 5 ) ( 5 50 ) ;
END NETS
END DESIGN
EOF
}
write_def "$work/before.def" 100 200
write_def "$work/split.def" 100 300
write_def "$work/clock.def" 150 300
echo n1 > "$work/split.txt"
echo clk > "$work/clocks.txt"
expect pass net-diff-split $PYTHON eco/margin/net_diff.py --before-def "$work/before.def" --after-def "$work/split.def" \
  --split "$work/split.txt" --clock-nets "$work/clocks.txt" --out "$work/nets.tsv" --label test
expect fail net-diff-clock $PYTHON eco/margin/net_diff.py --before-def "$work/before.def" --after-def "$work/clock.def" \
  --split "$work/split.txt" --clock-nets "$work/clocks.txt" --out "$work/nets.tsv" --label test

# Correlation of the margin stage: equal slack passes, 0.6 ps apart fails
printf 'check\tgroup\tslack_ps\tendpoint\tstartpoint\nhold\tcore_clk\t2.2090\tm/wdata_in[0]\tr/QN\nsetup\tcore_clk\t300.0\tm/wdata_in[0]\tr/QN\n' \
  > "$work/stage.tsv"
printf 'check\tgroup\tslack_ps\tendpoint\tstartpoint\nhold\tcore_clk\t2.8090\tm/wdata_in[0]\tr/QN\nsetup\tcore_clk\t300.0\tm/wdata_in[0]\tr/QN\n' \
  > "$work/stage_off.tsv"
printf 'slack\tmin\thold\t0\t0.002209\tm/wdata_in[0]\tr/QN\n' > "$work/sta.tsv"
expect pass correlation-equal $PYTHON eco/margin/slack_tables.py correlate --pair "g:func:FF=$work/stage.tsv,$work/sta.tsv" \
  --watch-ps 12 --allowed-ps 0.5 --out "$work/corr.tsv" --worst "$work/worst.txt"
expect fail correlation-apart $PYTHON eco/margin/slack_tables.py correlate --pair "g:func:FF=$work/stage_off.tsv,$work/sta.tsv" \
  --watch-ps 12 --allowed-ps 0.5 --out "$work/corr.tsv" --worst "$work/worst.txt"

[ $status -eq 0 ] && echo "own-scripts: PASS" || echo "own-scripts: FAIL"
exit $status
