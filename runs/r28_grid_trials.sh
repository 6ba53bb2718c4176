#!/usr/bin/env bash
# Run r28 trials (runs/r28_grid_trials.tcl) on the base's placed database:
# the present grid and three denser ones, four sessions side by side.
# Usage, from the repository's root after 'make place': runs/r28_grid_trials.sh [BUILD]
set -euo pipefail
build=${1:-build/kingcup_clu}
out=build/r28_grid_trials
mkdir -p $out
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TOP=kingcup_clu LIB_DIR=$build/lib
export BUILD_DIR=$out REPORT_DIR=$out FLOW_SDC=constraints/kingcup_clu_flow.sdc
export FUNC_SDC=constraints/kingcup_clu_func.sdc THREADS=1 IR_ODB=$build/7_place.odb
export CELL_LEFS="$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef"
export MACRO_LEFS="$PLATFORM_DIR/lef/fakeram7_64x256.lef $PLATFORM_DIR/lef/fakeram_256x128.lef"
export MACRO_LIBS="$PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib"
# trial: M5, M7 and M8/M9 pitches (um)
trials="present:5.4:10.8:21.6 m5:2.7:10.8:21.6 m89:5.4:10.8:10.8 m5_m89:2.7:10.8:10.8"
for t in $trials; do
    IFS=: read -r name m5 m7 m89 <<<"$t"
    IR_OUT=$out/$name M5_PITCH=$m5 M7_PITCH=$m7 M89_PITCH=$m89 \
        openroad -no_init -no_splash -exit runs/r28_grid_trials.tcl > $out/$name.log 2>&1 &
done
wait
for t in $trials; do
    name=${t%%:*}
    power=$(grep -E '^Total +[0-9]' $out/$name.log | awk '{print $5}' || true)
    drops=$(grep 'Worstcase IR drop' $out/$name.log | awk '{print $4}' | tr '\n' ' ' || true)
    [ -n "$power" ] && [ "$(wc -w <<<"$drops")" = 2 ] || { echo "$name: no result, see $out/$name.log" >&2; exit 1; }
    echo "$name: power $power W, worst drop VDD VSS $drops(V)"
done
