#!/bin/bash
# ============================================================================
# prove.sh  Mutant proofs of the tile
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/formal
mkdir -p $work
python3 formal/tile/make_mutant.py $work/tile_result_store_mutant.sv
# Paths in the SBY files are relative to formal/tile/
cd formal/tile
for proof in filter_sum_hold result_store_filter; do
    for task in prove cover; do
        sby -f -d ../../$work/${proof}_$task $proof.sby $task
    done
done
