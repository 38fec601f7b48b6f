#!/usr/bin/env bash
# ==============================================================================
# reset_sim.sh
# Four-state reset simulation of the RTL or a netlist
# ==============================================================================

# Usage: scripts/reset_sim.sh [--netlist [FILE]]
# The RTL files come from RTL, as in the Makefile, else rtl/*.v. The netlist
# defaults to build/clic/synth.v.

set -u -o pipefail

build=build/clic
mode=rtl
netlist=""
start=$(date +%s)

fail() {
    echo "RESET_SIM FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist)
            mode=netlist
            if [ $# -gt 1 ] && [ "${2#-}" = "$2" ]; then
                netlist=$2
                shift
            fi
            ;;
        *)
            fail "unknown argument $1"
            ;;
    esac
    shift
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog
out=$build/reset_sim/$mode
rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- SRAM models

# Icarus rejects the edge in the simple path of the SRAM models' specify
# block, so they are compiled from a copy without that block.
srams=()
for sram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    [ -f "$models/$sram.v" ] || fail "no model $models/$sram.v"
    sed -e '/^\s*specify/,/^\s*endspecify/d' "$models/$sram.v" >"$out/$sram.v"
    srams+=("$out/$sram.v")
done

# ---------------------------------------------------------------- design

if [ $mode = rtl ]; then
    read -r -a design <<<"${RTL:-$(echo rtl/*.v)}"
    # The ICG model takes its latch primitive from the INVBUF file.
    cells=("$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
    label="RTL (${#design[@]} files)"
else
    netlist=${netlist:-$build/synth.v}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    python3 scripts/cell_models.py "$netlist" "$models/stdcell" "$out/vt_cells.v" || fail "cell models"
    design=("$netlist")
    cells=("$out/vt_cells.v" "$models"/stdcell/asap7sc7p5t_*.v)
    label="netlist $netlist"
fi
echo "design     $label"

# ---------------------------------------------------------------- simulation

iverilog -g2012 -s reset_x_tb -o "$out/reset.vvp" tests/reset_x_tb.v "${design[@]}" "${srams[@]}" "${cells[@]}" \
    >"$out/compile.log" 2>&1
if [ $? -ne 0 ] || grep -q -i 'error' "$out/compile.log"; then
    grep -i error "$out/compile.log" | head -5
    fail "compile, see $out/compile.log"
fi

timeout 600 vvp -n "$out/reset.vvp" >"$out/sim.log" 2>&1
sim_status=$?
grep -v -E '^warning|finish called' "$out/sim.log" | grep -v '^RESET_X'
[ $sim_status -eq 0 ] || fail "simulation stopped (status $sim_status), see $out/sim.log"

# ---------------------------------------------------------------- result

seconds=$(( $(date +%s) - start ))
edges=$(awk '/known at all/ {n += $5} END {print n + 0}' "$out/sim.log")
if grep -q '^RESET_X PASS' "$out/sim.log" && ! grep -q '^RESET_X FAIL' "$out/sim.log"; then
    echo "RESET_SIM PASS: $mode, 8 control outputs known at every edge after release ($edges samples), $seconds s"
    exit 0
fi
unknown=$(awk '/unknown at/ {printf "%s%s", sep, $1; sep=" "}' "$out/sim.log")
fail "$mode, unknown after release: ${unknown:-no result}, $seconds s"
