#!/bin/bash
# tests/checks/selftest.sh OUT: every check of flow/checks.mk must fail on its planted fault
set -u
out=${1:?output folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${CHECKS_THREADS:-2}
python="openroad -python -no_splash -threads $threads -exit"
mkdir -p "$out"
cd "$root"

for name in CHECKS_TOP_ODB CHECKS_LINK_ODB CHECKS_LINK_FLOORPLAN CHECKS_TOP_V CHECKS_TOP_SPEF CHECKS_LINK_V CHECKS_LINK_SPEF; do
    if [ ! -r "${!name:-}" ]; then
        echo "SELFTEST FAIL $name (${!name:-unset}) cannot be read"
        exit 1
    fi
done

failures=0

# expect NAME LOG WORDS...: the check printed FAIL for each planted fault, and did not merely fail to run
expect() {
    local name=$1 log=$2 line
    shift 2
    line=$(grep -m1 "^CHECK $name " "$log")
    if [ -z "$line" ] || [[ $line != *" FAIL "* ]] || [[ $line == *"cannot run"* && $* != *"cannot run"* ]]; then
        echo "SELFTEST FAIL $name did not fail as planted: ${line:-no verdict}"
        failures=$((failures + 1))
        return
    fi
    for word in "$@"; do
        if [[ $line != *"$word"* ]]; then
            echo "SELFTEST FAIL $name does not name '$word': $line"
            failures=$((failures + 1))
            return
        fi
    done
    echo "SELFTEST ok   $line"
}

# planted databases
$python tests/checks/plant.py shares "$CHECKS_LINK_ODB" "$out/link_shares.odb" > "$out/plant_shares.log" 2>&1
$python tests/checks/plant.py channel "$CHECKS_TOP_ODB" "$out/top_channel.odb" > "$out/plant_channel.log" 2>&1
$python tests/checks/plant.py core "$CHECKS_LINK_FLOORPLAN" "$out/link_core.odb" > "$out/plant_core.log" 2>&1

# sign-off reports whose drops add up to 3.3% on VDD
report() {
    cat > "$1" <<EOF
{"verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": [
 {"name": "drop/VDD", "status": "pass", "text": "$2 % (at most 5), 10 mV at u_cell (10, 10)"},
 {"name": "drop/VSS", "status": "pass", "text": "$3 % (at most 5), 8 mV at u_cell (10, 10)"}]}}}
EOF
}
report "$out/link_report.json" 1.2 0.9
report "$out/top_report.json" 2.1 1.4

# partition parasitics with every resistance 30 times its value
awk '/^\*RES/ { res = 1 } /^\*END/ { res = 0 } res && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = $4 * 30 } { print }' \
    "$CHECKS_LINK_SPEF" > "$out/link_scaled.spef"

# cell shares
$python scripts/check_cell_shares.py --top "$CHECKS_TOP_ODB" --link "$out/link_shares.odb" > "$out/cell_shares.log" 2>&1
expect cell_shares "$out/cell_shares.log" "hold buffers" "SLVT"

# floorplan figures, and a missing report
$python scripts/check_physical_figures.py --top "$out/top_channel.odb" --link "$CHECKS_LINK_ODB" \
    --link-floorplan "$out/link_core.odb" --link-report "$out/link_report.json" \
    --top-report "$out/top_report.json" > "$out/physical.log" 2>&1
expect physical_figures "$out/physical.log" "utilization" "left channel" "VDD drop"
$python scripts/check_physical_figures.py --top "$CHECKS_TOP_ODB" --link "$CHECKS_LINK_ODB" \
    --link-floorplan "$CHECKS_LINK_FLOORPLAN" --link-report "$out/link_report.json" \
    --top-report "$out/absent_report.json" > "$out/physical_absent.log" 2>&1
expect physical_figures "$out/physical_absent.log" "ir cannot run"

# top drop with every power three times its figure
if [ -r "${CHECKS_SIGNOFF:-build/signoff}/d2d_tx/power/instances.tsv" ]; then
    python3 scripts/check_top_drop.py --top "$CHECKS_TOP_ODB" --link "$CHECKS_LINK_ODB" \
        --top-power "${CHECKS_SIGNOFF:-build/signoff}/d2d_tx/power/instances.tsv" \
        --link-power "${CHECKS_SIGNOFF:-build/signoff}/d2d_link/power/instances.tsv" \
        --power-scale 3 --threads "$threads" "$out/top_drop" > "$out/top_drop.log" 2>&1
    expect top_drop "$out/top_drop.log" "VDD"
else
    echo "SELFTEST FAIL top_drop: no power file of the top's sign-off"
    failures=$((failures + 1))
fi

# flat timing and clock figures at SS
FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK="$out/flat" FLAT_TOP_V="$CHECKS_TOP_V" FLAT_LINK_V="$CHECKS_LINK_V" \
    FLAT_TOP_SPEF="$CHECKS_TOP_SPEF" FLAT_LINK_SPEF="$out/link_scaled.spef" \
    openroad -no_splash -threads "$threads" -exit scripts/check_flat_timing.tcl > "$out/flat_timing.log" 2>&1
grep -E '^(FIGURE|CHECK|reference pin)' "$out/flat_timing.log"
expect flat_timing/func/slow "$out/flat_timing.log" "setup WNS" "register-to-register setup WNS"
expect clock_figures/slow "$out/flat_timing.log" "insertion"

# flat timing with the net of one partition port left out of the partition's SPEF: the net that
# crosses that edge is then annotated only in part, and the check stops
python3 - "$CHECKS_LINK_SPEF" "$out/link_missing.spef" <<'PLANT'
import sys
lines = open(sys.argv[1]).read().split("\n")
out = open(sys.argv[2], "w")
index = 0
while index < len(lines):
    if lines[index].startswith("*D_NET") and lines[index + 2].startswith("*P scan_in[3] "):
        while not lines[index].startswith("*END"):
            index += 1
        index += 1
        continue
    out.write(lines[index] + "\n")
    index += 1
PLANT
FLAT_MODE=func FLAT_CORNER=fast FLAT_WORK="$out/flat_missing" FLAT_TOP_V="$CHECKS_TOP_V" FLAT_LINK_V="$CHECKS_LINK_V" \
    FLAT_TOP_SPEF="$CHECKS_TOP_SPEF" FLAT_LINK_SPEF="$out/link_missing.spef" \
    openroad -no_splash -threads "$threads" -exit scripts/check_flat_timing.tcl > "$out/flat_missing.log" 2>&1
expect flat_timing/func/fast "$out/flat_missing.log" "cannot run" "parasitics missing"

# port budgets from a register of the top, as in the top's own sign-off
line=$(grep -m1 "^reference pin of clk_core: " "$out/flat_timing.log")
if [ -z "$line" ] || [[ $line == "reference pin of clk_core: u_link"* ]]; then
    echo "SELFTEST FAIL flat_timing reference pin not at a register of the top: ${line:-none printed}"
    failures=$((failures + 1))
else
    echo "SELFTEST ok   $line"
fi

if [ $failures -ne 0 ]; then
    echo "SELFTEST FAIL $failures checks passed a planted fault"
    exit 1
fi
echo "SELFTEST PASS every check failed on its planted fault"
