#!/usr/bin/env bash
# every step runs, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# a run with --only or --early is at best PARTIAL, and anything else is a failure
partial() {
  local verdict
  "$@"
  verdict=$?
  ((verdict == 0)) || return "$verdict"
  grep -q '^SIGNOFF PARTIAL' "$out/$current.log"
}

# tile flow through global placement, with its constraint, supply, floorplan and scan checks,
# and the floorplan check seen to fail on a bad input
current=tile_flow
step tile_flow make ci-flow DESIGN=pip_tile

# early sign-off: the tile on its placed database, the top on its synthesized netlist with the
# tile's clock-tree-stage views
current=tile_early
step tile_early partial make early DESIGN=pip_tile
current=array_early
step array_early partial env FLOW_MACRO_STAGE=abstract make early DESIGN=pip_array

# function checks at both levels: benches, coverage and mutants
current=tile_function
step tile_function partial signoff run signoff/pip_tile.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_tile_function
current=array_function
step array_function partial signoff run signoff/pip_array.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_array_function

finish
