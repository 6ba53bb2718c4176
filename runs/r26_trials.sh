#!/bin/bash
# Run r26: the one-factor trials of run record r26, by runs/r26_trials.tcl
#
# Usage: runs/r26_trials.sh R25 OUT
#   R25  build folder of run r25 (databases, Liberty copies, sign-off output)
#   OUT  folder for the trials' logs, reports and SPEF files
# Each trial prints "RESULT tag setup S hold H" (ps); the summary is
# OUT/results.txt. Four trials run side by side at two threads each.
set -u
r25=$(realpath "$1")
out=$(realpath -m "$2")
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out/nowhen"
python3 "$repo/eco/eco2_timing_libs.py" "$r25/kingcup_clu_compact/lib" "$out/nowhen" > "$out/nowhen.log" || exit 1

derivative=$r25/kingcup_clu_compact/final.odb
eco2=$r25/eco2/final.odb
eco1=$r25/eco1/eco1_routed.odb
signoff=$r25/signoff

# trial TAG C M LOADC NOWHEN SPEF RSPEF VIAR PROP EXTRA ODB [extra env]
trial() {
    local tag=$1 c=$2 m=$3 loadc=$4 nowhen=$5 spef=$6 rspef=$7 viar=$8 prop=$9 extra=${10} odb=${11}
    shift 11
    env TAG=$tag C=$c M=$m LOADC="$loadc" RVT=0 NOWHEN=$nowhen SPEF=$spef RSPEF=$rspef VIAR=$viar PROP=$prop \
        EXTRA=$extra ODB=$odb LIBDIR=$r25/kingcup_clu_compact/lib NOWHENDIR=$out/nowhen OUT=$out/$tag REPO=$repo "$@" \
        openroad -no_init -no_splash -threads 2 -exit "$repo/runs/r26_trials.tcl" > "$out/$tag.log" 2>&1
    grep -h "^RESULT" "$out/$tag.log" || echo "RESULT $tag failed"
}

{
# The stage as run in r25: in-session extraction, kit libraries
trial t0_ss      SS func  "SS"    0 own 0 0 0 0 $derivative &
trial t0_ff      FF func  "SS FF" 0 own 0 0 0 0 $derivative &
# Clocks set propagated after the constraints
trial t1_ss      SS func  "SS"    0 own 0 0 1 0 $derivative &
trial t1_ff      FF func  "SS FF" 0 own 0 0 1 0 $derivative &
wait
# Extraction written as SPEF and read back
trial t2_ss      SS func  "SS"    0 own 1 0 0 0 $derivative &
trial t2_ff      FF func  "SS FF" 0 own 1 0 0 0 $derivative &
# and cut resistances set before extraction
trial t3_ss      SS func  "SS"    0 own 1 1 0 0 $derivative &
trial t3_ff      FF func  "SS FF" 0 own 1 1 0 0 $derivative &
wait
# Every difference removed: one corner's libraries, clock-gate copies,
# SPEF read back, clocks propagated, recovery, removal and gating checks
trial t4_ss      SS func  "SS"    1 own 1 0 1 1 $derivative &
trial t4_ff      FF func  "FF"    1 own 1 0 1 1 $derivative &
# the same on the sign-off's SPEF
trial t5_ss      SS func  "SS"    1 $signoff/kingcup_clu_compact/parasitics/SS.spef 0 0 1 1 $derivative &
trial t5_ff      FF func  "FF"    1 $signoff/kingcup_clu_compact/parasitics/FF.spef 0 0 1 1 $derivative &
wait
# Shift mode: SPEF read back, kit libraries, then clock-gate copies, then
# without the extra checks
trial t6_ss      SS shift "SS"    0 own 1 0 1 1 $derivative TO='u_score.g_lane[0].lane_data[28]_reg/SI' &
trial t6_ff      FF shift "FF"    0 own 1 0 1 1 $derivative &
trial t7_ss      SS shift "SS"    1 own 1 0 1 1 $derivative TO='u_score.g_lane[0].lane_data[28]_reg/SI' &
trial t7_ff      FF shift "FF"    1 own 1 0 1 1 $derivative &
wait
trial t8_ss      SS shift "SS"    1 own 1 0 1 0 $derivative &
trial t8_ff      FF shift "FF"    1 own 1 0 1 0 $derivative &
# Both corners' libraries loaded, the fast scene defined on its own
trial t9_ff      FF func  "SS FF" 1 own 1 0 1 1 $derivative &
# ECO 1's routed database, shift at SS, one corner alone
trial t10_ss     SS shift "SS"    1 own 1 0 1 1 $eco1 &
wait
# Hold trace at FF: the derivative, ECO 2, and ECO 2 without the new
# coupling capacitance at the SRAM clock pin
trial h1_ff      FF func  "FF"    1 $signoff/kingcup_clu_compact/parasitics/FF.spef 0 0 1 1 $derivative \
    TO='u_accum_mem0.u_ram/addr_in[3]' DCALC='clkbuf_sram_0' &
trial h2_ff      FF func  "FF"    1 $signoff/kingcup_clu_compact_eco2/parasitics/FF.spef 0 0 1 1 $eco2 \
    TO='u_accum_mem0.u_ram/addr_in[3]' DCALC='clkbuf_sram_0' &
grep -v -F '*53068:22 *102608:clk 2.923e-05' $signoff/kingcup_clu_compact_eco2/parasitics/FF.spef > $out/eco2_ff_no_coupling.spef
trial h3_ff      FF func  "FF"    1 $out/eco2_ff_no_coupling.spef 0 0 1 1 $eco2 \
    TO='u_accum_mem0.u_ram/addr_in[3]' DCALC='clkbuf_sram_0' &
wait
} | sort > "$out/results.txt"
cat "$out/results.txt"
for pair in t2_ss:t3_ss t2_ff:t3_ff; do
    a=$out/${pair%%:*}.spef b=$out/${pair#*:}.spef
    if [ -f "$a" ] && [ -f "$b" ] && cmp -s <(sed 3d "$a") <(sed 3d "$b"); then
        echo "SPEF ${pair%%:*} equals ${pair#*:} but for its date line"
    else echo "SPEF ${pair%%:*} and ${pair#*:}: not equal, or missing"; fi
done
for corner in ss ff; do
    a=$out/t4_$corner.spef b=$signoff/kingcup_clu_compact/parasitics/${corner^^}.spef
    if [ -f "$a" ] && cmp -s <(sed 3d "$a") <(sed 3d "$b"); then
        echo "SPEF t4_$corner equals the sign-off's ${corner^^}.spef but for its date line"
    else echo "SPEF t4_$corner and the sign-off's ${corner^^}.spef: not equal, or missing"; fi
done
