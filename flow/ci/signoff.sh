#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off and the own target checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

log=build/signoff_logs
source flow/ci/steps.sh
export VERDICTS="PASS|OPEN"
openroad_check="openroad -no_init -no_splash -threads 8 -exit"

# ----------------------------------------------------------------------------
# Sign-off of one level, its shift configuration and both windows
# ----------------------------------------------------------------------------
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv
signoff_level() {
  local level=$1
  signoff_step $level signoff/$level.toml -j 8 ${SIGNOFF_RECORD:+--record}

  VERDICTS="PARTIAL" signoff_step ${level}_shift signoff/${level}_shift.toml --only power,ir -j 8
  for window in busy idle; do
    VERDICTS="PARTIAL" signoff_step ${level}_$window signoff/${level}_window.toml -D window=$window --only power -j 8
  done
}

# ----------------------------------------------------------------------------
# Layout and sign-off
# ----------------------------------------------------------------------------
# The slice's sign-off runs beside the top's layout, which reads only the
# slice's views, and ends before the top's sign-off reads its report.
step slice_layout make slice-gds abstract

(signoff_level ljd_slice; summary) > $log/ljd_slice_signoff.log 2>&1 &
slice_job=$!
step top_layout make top-gds build/ljd_top/ljd_top.bumps.toml

before=$failed
joined ljd_slice_signoff $slice_job
if [ "$failed" -eq "$before" ]; then
  sed 's/^/      /' $log/ljd_slice_signoff.log
fi

signoff_level ljd_top
step idle_power python3 flow/check/idle_power.py build/signoff

# ----------------------------------------------------------------------------
# Own target checks
# ----------------------------------------------------------------------------
for level in ljd_slice ljd_top; do
  odb=build/$level/final.odb
  step ${level}_vt_share    env LEVEL=$level ODB=$odb $openroad_check flow/check/vt_share_check.tcl
  step ${level}_hold_buffer env LEVEL=$level ODB=$odb $openroad_check flow/check/hold_buffer_check.tcl
  step ${level}_utilization env LEVEL=$level ODB=$odb $openroad_check flow/check/utilization_check.tcl
  for mode in func shift capture; do
    for corner in SS FF; do
      step ${level}_clocks_${mode}_$corner env LEVEL=$level ODB=$odb RESULTS=build/$level MODE=$mode CORNER=$corner \
        SPEF=build/signoff/$level/parasitics/$corner.spef \
        $openroad_check flow/check/clock_tree_check.tcl
    done
  done
done

for mode in func shift capture; do
  for corner in SS FF; do
    step flat_timing_${mode}_$corner env MODE=$mode CORNER=$corner RUNS=build/signoff WORK=build/flat_timing \
      sta -no_init -no_splash -threads 8 -exit flow/check/flat_timing.tcl
  done
done

step top_crossing_bench tb/run_crossing.sh
step top_rtl_equiv python3 flow/check/rtl_equiv.py build/ljd_top/1_synth.v
step slice_unknown_outputs flow/check/unknown_outputs_check.sh ljd_slice build/ljd_slice/final.v
step top_unknown_outputs   flow/check/unknown_outputs_check.sh ljd_top build/ljd_top/final.v build/ljd_slice/final.v
step slice_scan_sim        make scan-sim LEVEL=ljd_slice SCAN_STAGE=final
step top_scan_sim          make scan-sim LEVEL=ljd_top SCAN_STAGE=final

summary
