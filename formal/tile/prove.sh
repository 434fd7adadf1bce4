#!/bin/sh
# ============================================================================
# prove.sh  Mutant proofs of the tile
# ============================================================================
# Takes the MAC unit count, 2 (the default) or 3. The prove and cover tasks
# must pass, and each fault task, run on a known fault instead of the mutant,
# must fail.
set -e
units=${1:-2}
case $units in
    2|3) ;;
    *) echo "prove.sh: the unit count must be 2 or 3" >&2; exit 2 ;;
esac
cd "$(dirname "$0")"
. ../run_proof.sh
work=../../build/formal/mac$units/tile
python3 mutants.py $work

proofs="filter_sum_hold result_store_filter"
if [ $units = 3 ]; then proofs="$proofs share_hold_13 share_hold_103"; fi

status=0
for proof in $proofs; do
    run_proof $work $units $proof prove cover fault
done
exit $status
