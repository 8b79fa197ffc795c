#!/usr/bin/env bash
# mct margin ECO on the wraps ECO's routed database: correlate the stage's timing with the sign-off's, then repair
# every hold endpoint below the target plus the correlation's worst difference with delay cells, route the split
# nets, extract and time again, for at most MARGIN_ROUNDS rounds. Reads the flow's settings from the environment.
#
# Inputs (environment): FLOW_BUILD, MARGIN_BUILD, MARGIN_START (the start database), MARGIN_REFERENCE (folder
# with one sign-off run of each reference grade on the start database), MARGIN_GRADES (GRADE:PERIOD_PS ...),
# MARGIN_TARGET_PS, MARGIN_AGREE_PS, MARGIN_WATCH_PS, MARGIN_ROUNDS, MARGIN_THREADS.
set -uo pipefail

say() { echo "margin: $*"; }
fail() { echo "margin: FAIL $*"; exit 1; }
for name in FLOW_BUILD MARGIN_BUILD MARGIN_START MARGIN_REFERENCE MARGIN_GRADES MARGIN_TARGET_PS MARGIN_AGREE_PS \
  MARGIN_WATCH_PS MARGIN_ROUNDS MARGIN_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -s "$MARGIN_START" ] || fail "no start database $MARGIN_START"
PYTHON=${PYTHON:-python3}
MODES="func shift"
CORNERS="SS FF"
build=$MARGIN_BUILD
rm -rf "$build/round"* "$build/correlation.tsv" "$build/difference.txt" "$build/rounds.txt"
mkdir -p "$build"

# Extract a database's wires into a SPEF file
extract() {
  local odb=$1 spef=$2 log=$3
  MARGIN_ODB=$odb MARGIN_SPEF=$spef openroad -exit -no_init -threads "$MARGIN_THREADS" eco/margin/extract.tcl > "$log" 2>&1 \
    || { tail -20 "$log"; fail "extraction of $odb, log $log"; }
}

# Time a database in every session, one process a session, side by side
time_sessions() {
  local odb=$1 spef=$2 folder=$3
  local pids=() names=()
  mkdir -p "$folder"
  for entry in $MARGIN_GRADES; do
    local grade=${entry%%:*} period=${entry##*:}
    for mode in $MODES; do
      for corner in $CORNERS; do
        local session=$grade:$mode:$corner
        CORE_CLK_PERIOD_PS=$period MARGIN_ODB=$odb MARGIN_SPEF=$spef MARGIN_MODE=$mode MARGIN_CORNER=$corner \
          MARGIN_TABLE=$folder/${grade}_${mode}_${corner}.tsv \
          openroad -exit -no_init -threads 1 eco/margin/timing.tcl > "$folder/${grade}_${mode}_${corner}.log" 2>&1 &
        pids+=($!)
        names+=("$session")
      done
    done
  done
  local status=0
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      grep -e '^margin:' -e Error "$folder/$(echo "${names[$index]}" | tr : _).log" | tail -5
      status=1
    fi
  done
  [ $status -eq 0 ] || fail "a timing session failed in $folder"
  grep -h '^margin: .* endpoints, worst' "$folder"/*.log | sed 's/^margin: /margin:   /'
}

# Session arguments of the stage's tables in a folder
tables() {
  local folder=$1
  for entry in $MARGIN_GRADES; do
    local grade=${entry%%:*}
    for mode in $MODES; do
      for corner in $CORNERS; do
        echo "--table $grade:$mode:$corner=$folder/${grade}_${mode}_${corner}.tsv"
      done
    done
  done
}

# Round 0: the start database, timed and compared with the sign-off's hold
say "round 0: $MARGIN_START"
mkdir -p "$build/round0"
extract "$MARGIN_START" "$build/round0/wires.spef" "$build/round0/extract.log"
time_sessions "$MARGIN_START" "$build/round0/wires.spef" "$build/round0/timing"
pairs=()
for entry in $MARGIN_GRADES; do
  grade=${entry%%:*}
  for mode in $MODES; do
    for corner in $CORNERS; do
      pairs+=(--pair "$grade:$mode:$corner=$build/round0/timing/${grade}_${mode}_${corner}.tsv,$MARGIN_REFERENCE/$grade/timing/$mode/$corner/sta.tsv")
    done
  done
done
$PYTHON eco/margin/slack_tables.py correlate "${pairs[@]}" --watch-ps "$MARGIN_WATCH_PS" --allowed-ps "$MARGIN_AGREE_PS" \
  --out "$build/correlation.tsv" --worst "$build/difference.txt" || exit 1
$PYTHON eco/margin/slack_tables.py select $(tables "$build/round0/timing") --target-ps "$MARGIN_TARGET_PS" \
  --worst "$build/difference.txt" --out "$build/round0/below.tsv" --groups "$build/round0/groups.tsv" --label "round 0" || exit 1
echo "0 $(wc -l < "$build/round0/below.tsv")" > "$build/rounds.txt"

# Repair rounds, each from the database of the round before
input=$MARGIN_START
round=0
while [ -s "$build/round$round/below.tsv" ]; do
  if [ "$round" -ge "$MARGIN_ROUNDS" ]; then
    fail "$(wc -l < "$build/round$round/below.tsv") hold endpoints are still below the target after $MARGIN_ROUNDS rounds ($build/round$round/below.tsv)"
  fi
  previous=$build/round$round
  round=$((round + 1))
  folder=$build/round$round
  mkdir -p "$folder"
  say "round $round: repair of $(wc -l < "$previous/below.tsv") endpoints on $input"
  MARGIN_INPUT=$input MARGIN_INPUT_SPEF=$previous/wires.spef MARGIN_BELOW=$previous/below.tsv MARGIN_ROUND=$round \
    MARGIN_OUT=$folder MARGIN_DIFFERENCE=$(cat "$build/difference.txt") \
    openroad -exit -no_init -threads "$MARGIN_THREADS" eco/margin/repair.tcl > "$folder/repair.log" 2>&1 \
    || { grep -v -e read_liberty -e STA-1212 -e STA-1140 "$folder/repair.log" | tail -30; fail "repair of round $round, log $folder/repair.log"; }
  grep '^margin:' "$folder/repair.log"
  $PYTHON eco/margin/net_diff.py --before-def "$folder/before.def" --after-def "$folder/routed.def" \
    --split "$folder/split_nets.txt" --clock-nets "$folder/clock_nets.txt" --out "$folder/touched_nets.txt" \
    --label "round $round" || exit 1
  extract "$folder/margin.odb" "$folder/wires.spef" "$folder/extract.log"
  time_sessions "$folder/margin.odb" "$folder/wires.spef" "$folder/timing"
  $PYTHON eco/margin/slack_tables.py select $(tables "$folder/timing") --target-ps "$MARGIN_TARGET_PS" \
    --worst "$build/difference.txt" --out "$folder/below.tsv" --groups "$folder/groups.tsv" --label "round $round" || exit 1
  echo "$round $(wc -l < "$folder/below.tsv")" >> "$build/rounds.txt"
  input=$folder/margin.odb
done
say "PASS after $round rounds: every hold endpoint at or above $MARGIN_TARGET_PS ps plus $(cat "$build/difference.txt") ps; database $input"
echo "$input" > "$build/result.txt"
