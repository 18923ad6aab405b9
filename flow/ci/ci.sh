#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

log=build/ci
source flow/ci/steps.sh

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step model python3 -m pytest -q model
step gds_writer python3 -m pytest -q flow/gds

# ----------------------------------------------------------------------------
# Slice flow through detailed placement, beside the benches
# ----------------------------------------------------------------------------
make slice-detail > "$log/slice_place.log" 2>&1 &
slice_flow=$!

make top-synth > "$log/top_synth.log" 2>&1 &
top_synth=$!

signoff_step slice_bench signoff/ljd_slice.toml --only lock,design,bench,coverage,mutants
signoff_step top_bench   signoff/ljd_top.toml   --only lock,design,bench,coverage,mutants
step crossing_bench tb/run_crossing.sh

joined slice_place $slice_flow
joined top_synth   $top_synth

# ----------------------------------------------------------------------------
# Constraints and floorplan
# ----------------------------------------------------------------------------
signoff_step slice_early signoff/ljd_slice.toml --early build/ljd_slice/6_detail.odb
signoff_step top_early   signoff/ljd_top.toml   --early build/ljd_top/1_synth.v
step slice_floorplan make check LEVEL=ljd_slice

summary
