#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, one line a step
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - started)) s"
    tail -n 30 "$out/$name.log"
  fi
}

# Sign-off verdicts must be PARTIAL or OPEN with --only, never FAIL
verdict() {
  "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# The node's bench, coverage and mutants take longest, so they run beside
# the other steps and report at the end
node_bench() {
  local started=$SECONDS
  if verdict signoff run signoff/node.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out build/ci/signoff-node > "$out/node-bench.log" 2>&1; then
    echo "pass  node-bench  $((SECONDS - started)) s"
  else
    echo "FAIL  node-bench  $((SECONDS - started)) s"
    tail -n 30 "$out/node-bench.log"
    return 1
  fi
}
node_bench > "$out/node-bench.result" 2>&1 &
node_bench_pid=$!

# The three-unit levels run beside the rest on cores of their own: their
# benches, the tile's placement with its equivalence and early checks, and
# the node's placement on the routed tile with its early check.
derivative() {
  step tile_m3-bench  verdict signoff run signoff/tile_m3.toml --only lock,design,bench -j 2 --out build/ci/signoff-tile_m3
  step node_m3-bench  verdict signoff run signoff/node_m3.toml --only lock,design,bench -j 2 --out build/ci/signoff-node_m3
  step tile_m3-place  make VARIANT=m3 ci-tile-place
  step tile_m3-early  verdict signoff run signoff/tile_m3.toml --early build/tile_m3/place.def --out build/ci/early-tile_m3
  step tile_m3-views  make VARIANT=m3 tile-views
  step node_m3-place  make VARIANT=m3 ci-node-place
  step node_m3-early  verdict signoff run signoff/node_m3.toml --early build/node_m3/place.def --out build/ci/early-node_m3
}
derivative > "$out/derivative.result" 2>&1 &
derivative_pid=$!

step model        python3 model/test_model.py
step node-bind    make -s check-bind-node
step unit-bench   make -s unit-bench
step tile-bench   verdict signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-tile
step tile-place   make ci-tile-place
step tile-early   verdict signoff run signoff/tile.toml --early build/tile/place.def --out build/ci/early-tile
# The node is placed against the routed tile's abstract and timing views
step tile-views   make tile-views
step tile-check-final make tile-check-final
step node-place   make ci-node-place
step node-early   verdict signoff run signoff/node.toml --early build/node/place.def --out build/ci/early-node

if wait $node_bench_pid; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
cat "$out/node-bench.result"

wait $derivative_pid
passed=$((passed + $(grep -c '^pass' "$out/derivative.result")))
failed=$((failed + $(grep -c '^FAIL' "$out/derivative.result")))
cat "$out/derivative.result"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
