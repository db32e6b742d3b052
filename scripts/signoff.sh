#!/usr/bin/env bash
# Builds both levels to GDS and their hand-off views, then runs the sign-off command and the
# project's own checks on each. Every step runs, and the run fails if any step failed. The times of
# every step and flow stage go to build/signoff_steps/times.rst, ready for a run record.
set -uo pipefail
cd "$(dirname "$0")/.."

# The make that runs this script exports its own level's CHECK_ODB, which would stand for the other
# level's in every make below (run R1 checked the top's floorplan on the tile's placement).
unset CHECK_ODB

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
export TIME_TABLE=$out/times.tsv
source scripts/steps.sh

# Threads: the tile's flow takes 8 and the top's 7 up to placement (THREADS in flow/pip_tile.mk and
# flow/pip_array.mk). The top's stages from the clock tree on wait for the routed tile's views and
# take 14 alone (LATE_THREADS). The tile's sign-off then takes 7 cores beside the own checks' 8 (two
# at a time, up to four threads each). The top's sign-off, last and the longest, takes 11 beside the
# checks.

# the tile to its abstract, then the tile's routing and views beside the top's stages up to
# placement, which need only the abstract
step build 15 make -j 3 DESIGN=pip_array place views

# the top from its clock tree to its layout and hand-off files, on the routed tile's views
step array_build 14 make -j 2 DESIGN=pip_array gds handoff

# the tile's sign-off, beside the own checks
{
  step tile_signoff 7 signoff run signoff/pip_tile.toml -j 7
  grep -h "^SIGNOFF " "$out/tile_signoff.log"
} &
tile_signoff=$!

# The own checks run one make at a time, since the top's floorplan check reaches into the tile's
# build folder.
{
  step tile_checks 8 make -k -j 2 DESIGN=pip_tile check check-scan-shift check-xprop check-slvt check-ir-phases
  step tile_cases 8 make -k -j 2 DESIGN=pip_tile check-cases check-scan-shift-cases check-xprop-cases \
    check-slvt-cases check-ir-phases-cases check-abstract-cases
  step array_checks 8 make -k -j 2 DESIGN=pip_array check check-scan-shift check-xprop check-slvt \
    check-flat-timing check-clock-skew
  step array_cases 8 make -k -j 2 DESIGN=pip_array check-cases check-scan-shift-cases check-xprop-cases \
    check-slvt-cases check-flat-timing-cases check-clock-skew-cases check-handoff-cases
} &

# The top's sign-off follows the tile's, whose report its levels check reads.
wait "$tile_signoff"
step array_signoff 11 signoff run signoff/pip_array.toml -j 11
grep -h "^SIGNOFF " "$out/array_signoff.log"

# The static IR maps of both levels take the top's sign-off power report and the power table of the
# tile's IR check.
wait
step array_ir_maps 7 make -k DESIGN=pip_array ir-maps ir-maps-cases

finish
