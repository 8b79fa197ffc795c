#!/usr/bin/env bash
# Four-state reset simulation of a design description (FOURSTATE_DESIGN, design.json unless given), with its
# bench and the plusargs that it gives each run
set -euo pipefail
cd "$(dirname "$0")/.."

design=${FOURSTATE_DESIGN:-design.json}
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
[ -s "$design" ] || { echo "fourstate: FAIL no design description $design"; exit 1; }
mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
mapfile -t bench < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
for file in "${rtl[@]}" "${bench[@]}"; do
    [ -s "$file" ] || { echo "fourstate: FAIL no source $file named by $design"; exit 1; }
done

# Compile the bench with Icarus, which keeps X and Z
echo "fourstate: $design, compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/mct_tb.vvp" -s mct_tb \
    tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_32x46.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
    "${rtl[@]}" "${bench[@]}" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

# Run the reset and wrap runs, which check every control output for X after reset, with the plusargs that the
# design description gives them
failed=0
for run in reset wrap; do
    plusargs=$(python3 -c "import json, sys
runs = [entry for entry in json.load(open(sys.argv[1]))['bench']['plusargs'] if entry.split()[0] == '+test=' + sys.argv[2]]
print(runs[0] if len(runs) == 1 else '')" "$design" "$run")
    [ -n "$plusargs" ] || { echo "fourstate: FAIL $design gives no single run +test=$run"; failed=1; continue; }
    echo "fourstate: run $run ($plusargs)"
    # shellcheck disable=SC2086
    if timeout 900 vvp -n "$out/mct_tb.vvp" $plusargs +period_ns=1 > "$out/$run.log" 2>&1 \
        && grep -q "^BENCH PASS$" "$out/$run.log" && ! grep -q -E "BENCH FAIL|ERROR" "$out/$run.log"; then
        echo "fourstate: run $run passed"
    else
        echo "fourstate: run $run FAILED"
        grep -m 5 -E "ERROR|FAIL|unknown" "$out/$run.log" || tail -n 5 "$out/$run.log"
        failed=1
    fi
done
exit $failed
