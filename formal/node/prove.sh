#!/bin/sh
# ============================================================================
# prove.sh  Equivalence proofs of the node's surviving tile mutants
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
work=../../build/formal/mac$units/node
python3 mutants.py $work

status=0
for proof in residual_full filter_sum_reset; do
    run_proof $work $units $proof prove cover fault
done
exit $status
