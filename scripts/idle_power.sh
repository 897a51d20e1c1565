#!/bin/bash
# Idle and full-load power of both levels

set -euo pipefail

: "${RUN:?}" "${PART_NETLIST:?}" "${TOP_NETLIST:?}" "${PART_ODB:?}" "${TOP_ODB:?}" "${CELLS:?}"
PART_SPEF=${PART_SPEF:-}
TOP_SPEF=${TOP_SPEF:-}
CORES=${CORES:-3}
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RM_IHPSG13_2P_256x16_c2_bm_bist"
VIEWS=${VIEWS:-build/vsr_despreader/views}

fail() {
    echo "POWER FAIL $*"
    exit 1
}

# Check the inputs
for file in "$PART_NETLIST" "$TOP_NETLIST" "$PART_ODB" "$TOP_ODB" "$VIEWS/vsr_despreader.lef" \
    "$VIEWS/vsr_despreader_typ.lib" $PART_SPEF $TOP_SPEF; do
    [ -f "$file" ] || fail "no input $file"
done
mkdir -p "$RUN"
echo "power: netlists $PART_NETLIST and $TOP_NETLIST"
echo "power: databases $PART_ODB and $TOP_ODB"

# Count free-running registers per unit
sram_libs=""
sram_models="$SRAM_DIR/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$SRAM_DIR/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in $SRAMS; do
    sram_libs="$sram_libs $SRAM_DIR/lib/${sram}_typ_1p20V_25C.lib"
    sram_models="$sram_models $SRAM_DIR/verilog/$sram.v"
done
yosys -q -p "read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs;
    read_verilog $TOP_NETLIST $PART_NETLIST; write_json $RUN/netlist.json"
python3 scripts/free_running.py "$RUN/netlist.json" --top vsr_despreader
python3 scripts/free_running.py "$RUN/netlist.json" --top vsr_top

# Build the testbench around both netlists, unless the build is newer than every source
sources="scripts/power_dump.sv tb/vsr_tb.sv tb/vsr_tb_runs.svh tb/vsr_tb_control_runs.svh tb/vsr_tb_limit_runs.svh
tb/vsr_tb_service_runs.svh rtl/vsr_pkg.sv
rtl/vsr_control_pkg.sv $CELLS scripts/clock_gate_model.v $TOP_NETLIST $PART_NETLIST"
stale=1
if [ -x "$RUN/obj/bench" ]; then
    stale=0
    for file in $sources; do
        [ "$file" -nt "$RUN/obj/bench" ] && stale=1
    done
fi
if [ $stale = 1 ]; then
    echo "power: building the testbench on the netlists"
    rm -rf "$RUN/obj"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
        -DFUNCTIONAL --x-initial unique --x-assign unique --trace -j "$CORES" --build-jobs "$CORES" --output-split 20000 --output-split-cfuncs 2000 \
        --Mdir "$RUN/obj" --top-module power_dump -o bench -Itb rtl/vsr_pkg.sv rtl/vsr_control_pkg.sv \
        scripts/power_dump.sv tb/vsr_tb.sv "$CELLS" scripts/clock_gate_model.v $sram_models \
        "$TOP_NETLIST" "$PART_NETLIST" > "$RUN/build.log" 2>&1 || { tail -20 "$RUN/build.log"; fail "the testbench did not build"; }
else
    echo "power: the testbench build in $RUN/obj is newer than its sources"
fi

# Simulate each run twice: once for its window, then dumping that window alone
for run in idle workload; do
    echo "power: $run run on the netlists"
    "$RUN/obj/bench" "+test=$run" > "$RUN/$run.log" 2>&1 || true
    grep -q "^BENCH PASS" "$RUN/$run.log" || { tail -5 "$RUN/$run.log"; fail "the $run run did not pass on the netlists"; }
    from=$(awk -v name="${run}_start_ns" '$1 == "FIGURE" && $2 == name {print $3}' "$RUN/$run.log")
    to=$(awk -v name="${run}_end_ns" '$1 == "FIGURE" && $2 == name {print $3}' "$RUN/$run.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "the $run run printed no window"
    echo "power: $run window $from to $to ns"

    "$RUN/obj/bench" "+test=$run" "+dump_file=$RUN/$run.raw.vcd" "+dump_from_ns=$from" "+dump_to_ns=$to" \
        > "$RUN/$run.dump.log" 2>&1 || true
    grep -q "^BENCH PASS" "$RUN/$run.dump.log" || fail "the $run run with the dump did not pass"
    grep -q "^FIGURE ${run}_start_ns $from\$" "$RUN/$run.dump.log" || fail "the $run window moved between the runs"
    python3 scripts/vcd_window.py "$RUN/$run.raw.vcd" "$RUN/$run.vcd" --from-ns "$from" --to-ns "$to"
    rm -f "$RUN/$run.raw.vcd"

    # Report the partition's four copies and the top
    mkdir -p "$RUN/$run"
    POWER_SRAMS="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist" POWER_BLOCK_LEFS="" \
        POWER_BLOCK_LIBS="" POWER_ODB=$PART_ODB POWER_SPEF=$PART_SPEF \
        POWER_SDC=constraints/vsr_despreader.func.sdc POWER_VCD=$RUN/$run.vcd \
        POWER_SCOPES="power_dump/bench/dut/u_part0 power_dump/bench/dut/u_part1 power_dump/bench/dut/u_part2
power_dump/bench/dut/u_part3" \
        POWER_REPORTS="$RUN/$run/vsr_despreader.u_part0 $RUN/$run/vsr_despreader.u_part1
$RUN/$run/vsr_despreader.u_part2 $RUN/$run/vsr_despreader.u_part3" \
        openroad -no_init -no_splash -exit -threads "$CORES" scripts/idle_power.tcl > "$RUN/$run/partition.log" 2>&1 || \
        { tail -20 "$RUN/$run/partition.log"; fail "power of the partition did not run"; }
    grep "^power:" "$RUN/$run/partition.log"
    POWER_SRAMS="$SRAMS" POWER_BLOCK_LEFS="$VIEWS/vsr_despreader.lef" POWER_BLOCK_LIBS="$VIEWS/vsr_despreader_typ.lib" \
        POWER_ODB=$TOP_ODB POWER_SPEF=$TOP_SPEF POWER_SDC=constraints/vsr_top.func.sdc \
        POWER_VCD=$RUN/$run.vcd POWER_SCOPES="power_dump/bench/dut" POWER_REPORTS="$RUN/$run/vsr_top.dut" \
        openroad -no_init -no_splash -exit -threads "$CORES" scripts/idle_power.tcl > "$RUN/$run/top.log" 2>&1 || \
        { tail -20 "$RUN/$run/top.log"; fail "power of the top did not run"; }
    grep "^power:" "$RUN/$run/top.log"
done

# Judge the ratio per level and in total
python3 scripts/idle_ratio.py --idle "$RUN/idle" --full "$RUN/workload" \
    --level vsr_despreader=u_part0,u_part1,u_part2,u_part3 --level vsr_top=dut
