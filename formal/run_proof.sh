# ============================================================================
# run_proof.sh  Runs the tasks of one proof and judges them
# ============================================================================
# Sourced by prove.sh of each folder. run_proof WORK UNITS PROOF TASK...
# runs each task of PROOF.sby for the unit count. A prove or cover task
# must pass, and a fault task, run on a known fault, must fail.

run_proof() {
    work=$1
    units=$2
    proof=$3
    shift 3
    for task in "$@"; do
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
}
