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
work=../../build/formal/mac$units/node
python3 mutants.py $work

status=0
for proof in residual_full filter_sum_reset; do
    for task in prove cover fault; do
        log=$work/${proof}_$task.log
        start=$(date +%s)
        if sby -f -d $work/${proof}_$task $proof.sby ${task}_m$units > $log 2>&1; then
            result=pass
        elif grep -q 'DONE (FAIL' $log; then
            result=fail
        else
            result=error
        fi
        echo "$proof $task: $result ($(($(date +%s) - start)) s)"
        if [ $task != fault ] && [ $result != pass ]; then status=1; fi
        if [ $task = fault ] && [ $result != fail ]; then status=1; fi
    done
done
exit $status
