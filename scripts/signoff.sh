#!/usr/bin/env bash
# Builds both levels to GDS and their hand-off views, then runs the sign-off command and the
# project's own checks on each. Every step runs, and the run fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"
source scripts/steps.sh

# tile
step tile_build make DESIGN=pip_tile gds views
step tile_signoff signoff run signoff/pip_tile.toml
grep -h "^SIGNOFF " "$out/tile_signoff.log"
step tile_checks make -k DESIGN=pip_tile check check-scan-shift check-xprop check-slvt check-ir-phases
step tile_cases make -k DESIGN=pip_tile check-cases check-scan-shift-cases check-xprop-cases check-slvt-cases \
  check-ir-phases-cases

# top, on the routed tile's views
step array_build make DESIGN=pip_array gds handoff
step array_signoff signoff run signoff/pip_array.toml
grep -h "^SIGNOFF " "$out/array_signoff.log"
step array_checks make -k DESIGN=pip_array check check-scan-shift check-xprop check-slvt check-flat-timing \
  check-clock-skew
step array_cases make -k DESIGN=pip_array check-cases check-scan-shift-cases check-xprop-cases check-slvt-cases \
  check-flat-timing-cases check-clock-skew-cases

finish
