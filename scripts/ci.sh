#!/usr/bin/env bash
# every step runs, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
export TIME_TABLE=$out/times.tsv
source scripts/steps.sh

# a run with --only or --early is at best PARTIAL, and anything else is a failure
partial() {
  local log=$1 verdict
  shift
  "$@"
  verdict=$?
  ((verdict == 0)) || return "$verdict"
  grep -q '^SIGNOFF PARTIAL' "$log"
}

# CI takes six cores: four for the flow and its early sign-off, one make at a time on each build
# folder, and two for the function checks beside it.
threads=4

# tile flow through global placement, with its constraint, supply, floorplan and scan checks, and the
# floorplan check seen to fail on a bad input; early sign-off of the tile on its placed database and
# of the top on its synthesized netlist with the tile's clock-tree-stage views; the abstract and
# hand-off manifest checks seen to fail on bad inputs
{
  step tile_flow $threads make ci-flow DESIGN=pip_tile THREADS=$threads
  step tile_early $threads partial "$out/tile_early.log" make early DESIGN=pip_tile THREADS=$threads
  step array_early $threads partial "$out/array_early.log" \
    env FLOW_MACRO_STAGE=abstract make early DESIGN=pip_array THREADS=$threads
  step tile_abstract_cases 1 make check-abstract-cases DESIGN=pip_tile THREADS=$threads
  step handoff_cases 1 make check-handoff-cases DESIGN=pip_tile THREADS=$threads
} &

# function checks at both levels: benches, coverage and mutants
{
  step tile_function 2 partial "$out/tile_function.log" signoff run signoff/pip_tile.toml \
    --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_tile_function
  step array_function 2 partial "$out/array_function.log" signoff run signoff/pip_array.toml \
    --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_array_function
} &

finish
