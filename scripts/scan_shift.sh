#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Shift simulation through every scan chain
# ==============================================================================

# Usage: scripts/scan_shift.sh [--full] [--chains FILE] [DATABASE]
# The default database is the latest of the stitched and placed stages.

set -u -o pipefail

build=build/clic
out=$build/scan
chain_file=$build/reports/scan_chains.txt
full=0
database=""
start=$(date +%s)

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --full)   full=1 ;;
        --chains) [ $# -gt 1 ] || fail "--chains needs a file"; chain_file=$2; shift ;;
        -*)       fail "unknown option $1" ;;
        *)        database=$1 ;;
    esac
    shift
done

# ---------------------------------------------------------------- database

# A later stage older than the stitch is left from an earlier run, so the
# search stops at the first stage that is older than the one before it.
if [ -z "$database" ]; then
    for stage in 8_scan_stitch 9_repair 10_detail_place; do
        candidate=$build/$stage.odb
        [ -f "$candidate" ] || break
        if [ -n "$database" ] && [ "$database" -nt "$candidate" ]; then
            break
        fi
        database=$candidate
    done
fi
[ -n "$database" ] && [ -f "$database" ] || fail "no stitched database"
[ -f "$chain_file" ] || fail "no chain file $chain_file"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog
echo "database   $database"
echo "chain file $chain_file"

rm -rf "$out"
mkdir -p "$out/models"

# ---------------------------------------------------------------- trace and netlists

SCAN_DB=$database SCAN_DIR=$out CHAIN_FILE=$chain_file \
    timeout 600 openroad -no_splash -no_init -threads 2 -exit scripts/scan_trace.tcl >"$out/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL) |^shift netlist|^SCAN_TRACE' "$out/trace.log"
[ -f "$out/chains.txt" ] && [ -f "$out/clic_shift.v" ] || fail "trace stopped (status $trace_status), see $out/trace.log"

# ---------------------------------------------------------------- models

# The full netlist holds every cell and the SRAMs. The default keeps only
# the cells that drive SI, SE, CLK and scan_out, which decide a shift, and
# runs about three times faster.
if [ $full -eq 1 ]; then
    netlist=$out/clic_scan.v
else
    netlist=$out/clic_shift.v
fi
python3 scripts/cell_models.py "$netlist" "$models/stdcell" "$out/models/vt_cells.v" || fail "cell models"

# Icarus rejects the edge in the simple path of the SRAM models' specify
# block, so they are compiled from a copy without that block.
srams=()
if [ $full -eq 1 ]; then
    for sram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
        sed -e '/^\s*specify/,/^\s*endspecify/d' "$models/$sram.v" >"$out/models/$sram.v"
        srams+=("$out/models/$sram.v")
    done
fi

# ---------------------------------------------------------------- simulation

iverilog -g2012 -s scan_shift_tb -o "$out/shift.vvp" tests/scan_shift_tb.v "$netlist" \
    "$out/models/vt_cells.v" "${srams[@]}" "$models"/stdcell/asap7sc7p5t_*.v \
    >"$out/compile.log" 2>&1
if [ $? -ne 0 ] || grep -q -i 'error' "$out/compile.log"; then
    grep -i error "$out/compile.log" | head -5
    fail "compile, see $out/compile.log"
fi

timeout 1200 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" >"$out/sim.log" 2>&1
sim_status=$?
grep -E '^chain|^  scan_out|pulses|^SCAN_SHIFT' "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation stopped (status $sim_status), see $out/sim.log"

# ---------------------------------------------------------------- result

seconds=$(( $(date +%s) - start ))
lengths=$(awk '!/^#/ {printf "%s%s", sep, $3; sep=" "}' "$out/chains.txt")
summary="$(basename "$database"), lengths $lengths, $seconds s"
problems=""
if [ $trace_status -ne 0 ]; then
    problems="structure"
fi
if ! grep -q '^SCAN_SHIFT PASS' "$out/sim.log" || grep -q '^SCAN_SHIFT FAIL' "$out/sim.log"; then
    wrong=$(awk '/wrong|missing/ {printf "%s%s", sep, $2; sep=" "}' "$out/sim.log")
    problems="${problems:+$problems and }shift of chains ${wrong:-none named}"
fi
[ -z "$problems" ] || fail "$problems, $summary"
echo "SCAN_SHIFT PASS: 16 chains, $summary"
