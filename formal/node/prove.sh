#!/bin/sh
# ============================================================================
# prove.sh  Equivalence proofs of the node's surviving tile mutants
# ============================================================================
# The prove and cover tasks must pass, and each fault task, run on a known
# fault instead of the mutant, must fail.
set -e
cd "$(dirname "$0")"
work=../../build/proofs
python3 mutants.py $work

status=0
for proof in residual_full filter_sum_reset; do
    for task in prove cover fault; do
        log=$work/${proof}_$task.log
        if sby -f -d $work/${proof}_$task $proof.sby $task > $log 2>&1; then
            result=pass
        elif grep -q 'DONE (FAIL' $log; then
            result=fail
        else
            result=error
        fi
        echo "$proof $task: $result"
        if [ $task != fault ] && [ $result != pass ]; then status=1; fi
        if [ $task = fault ] && [ $result != fail ]; then status=1; fi
    done
done
exit $status
