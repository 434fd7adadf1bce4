#!/bin/sh
# ============================================================================
# prove.sh  Gated ring and chain stages against release 2.0
# ============================================================================
# Takes the MAC unit count, 2 (the default), 3 or 4. The prove and cover
# tasks must pass, and each fault task, run on a known fault instead of the
# stage, must fail.
set -e
units=${1:-2}
case $units in
    2|3|4) ;;
    *) echo "prove.sh: the unit count must be 2, 3 or 4" >&2; exit 2 ;;
esac
cd "$(dirname "$0")"
. ../../run_proof.sh
work=../../../build/formal/mac$units/gating
python3 faults.py $work

# Four units have no package in rtl/, and neither stage depends on the count
if [ $units = 4 ]; then
    printf 'package stilbite_units_pkg;\n  parameter int MAC_UNITS = 4;\nendpackage\n' > $work/stilbite_units_pkg.sv
fi

status=0
for proof in ring_gating chain_gating; do
    run_proof $work $units $proof prove cover fault
done
exit $status
