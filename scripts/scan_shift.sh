#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

database="${1:-${SCAN_DB:-${BUILD:-build}/txm_tile/3_2_place.odb}}"
build="${2:-${SCAN_BUILD:-${BUILD:-build}/scan-shift}}"
blocks="${SCAN_BLOCKS:-}"     # databases of hardened blocks inside the design
models="${SCAN_MODELS:-}"     # Verilog models of macros, such as SRAMs
chains="${SCAN_CHAINS:-}"     # scan_in[0]:scan_out[0] ..., default one per scan_in bit
lengths="${SCAN_LENGTHS:-}"   # expected flops per chain
margin="${SCAN_MARGIN:-64}"
inverting="${SCAN_INVERTING:-1}"
simulator="${SCAN_SIMULATOR:-verilator}"   # or icarus, four-state and slower
mkdir -p "$build"
start=$SECONDS

# NETLISTS
export_netlist() {
    SCAN_DB="$1" SCAN_NETLIST="$2" openroad -no_init -no_splash -exit -threads "${THREADS:-2}" \
        -log "$3" scripts/scan_netlist.tcl > /dev/null \
        || { tail -20 "$3"; echo "SCANSHIFT FAIL: cannot write the netlist of $1"; exit 1; }
}
export_netlist "$database" "$build/design.v" "$build/netlist.log"
top=$(sed -n 's/^SCANTOP //p' "$build/netlist.log")
netlists=("$build/design.v")
for block in $blocks; do
    name=$(basename "$(dirname "$block")")_$(basename "$block" .odb)
    export_netlist "$block" "$build/$name.v" "$build/$name.log"
    netlists+=("$build/$name.v")
done

# CELL MODELS
# The kit has models for RVT only, so the scratch netlists take RVT names.
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for netlist in "${netlists[@]}"; do
    sed -i -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist"
done

if [ "$simulator" = icarus ]; then
    # The simulation has no delays, so a flop behind a clock gate or a clock
    # buffer would see its neighbour's new value at the same edge. Every flop
    # and latch output gets 10 ps to avoid that.
    sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$build/seq_models.v"
    models="$(ls "$cells"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v) $build/seq_models.v $models"
else
    # Verilator reads no UDPs, so the cells come from the typical RVT Liberty.
    # Yosys skips the clock gates there, and tests/scan/icg.v stands in.
    libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_RVT_TT_nldm_*.lib*)
    yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $build/cell_models.v"
    for gate in $(sed -n 's/^\s*cell *( *"\?\(ICG[A-Za-z0-9]*_ASAP7_75t_R\).*/\1/p' "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib); do
        sed "s/ICGx1_ASAP7_75t_R/$gate/" tests/scan/icg.v
    done > "$build/gate_models.v"
    models="$build/cell_models.v $build/gate_models.v $models"
fi

# TESTBENCH
flops=$(python3 tests/scan/scan_bench.py bench --netlist "${netlists[@]}" --top "$top" \
    ${chains:+--chains $chains} ${lengths:+--lengths $lengths} --margin "$margin" \
    --record "$build/shift.txt" --output "$build/scan_shift_tb.sv")
echo "Scan: $top from $database, $flops scan flops ($((SECONDS - start)) s)"

# SIMULATION
rm -f "$build/shift.txt"
if [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb $models "${netlists[@]}" \
        "$build/scan_shift_tb.sv" > "$build/compile.log" 2>&1 \
        || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -20; echo "SCANSHIFT FAIL: the testbench does not compile"; exit 1; }
    vvp -n "$build/scan_shift.vvp" > "$build/simulation.log" 2>&1 \
        || { tail -20 "$build/simulation.log"; echo "SCANSHIFT FAIL: the simulation stopped"; exit 1; }
else
    # Unknown inputs and the flops' first state are random.
    verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$build/verilator" \
        $models "${netlists[@]}" "$build/scan_shift_tb.sv" > "$build/compile.log" 2>&1 \
        || { tail -20 "$build/compile.log"; echo "SCANSHIFT FAIL: the testbench does not compile"; exit 1; }
    "$build/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$build/simulation.log" 2>&1 \
        || { tail -20 "$build/simulation.log"; echo "SCANSHIFT FAIL: the simulation stopped"; exit 1; }
fi
[ -s "$build/shift.txt" ] || { echo "SCANSHIFT FAIL: the simulation recorded nothing"; exit 1; }
echo "Scan: simulated $(wc -l < "$build/shift.txt") cycles at 100 MHz ($((SECONDS - start)) s)"

# VERDICT
python3 tests/scan/scan_bench.py check --record "$build/shift.txt" --flops "$flops" \
    ${lengths:+--lengths $lengths} --margin "$margin" --inverting "$inverting"
