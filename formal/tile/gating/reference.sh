#!/bin/sh
# ============================================================================
# reference.sh  Release 2.0 stages for the gating proofs
# ============================================================================
# The submodules of both stages are unchanged since release 2.0, so the
# proofs take them from rtl/.
set -e
cd "$(dirname "$0")"
release=882ad7e

for part in ring chain; do
    stage=tile_${part}_stage
    {
        echo "// ============================================================================"
        echo "// ${stage}_r20.sv  Release 2.0 $part stage kept as proof reference"
        echo "// ============================================================================"
        echo "// Written by formal/tile/gating/reference.sh from"
        echo "// git show $release:rtl/tile/$stage.sv, with the module renamed."
        git show $release:rtl/tile/$stage.sv | sed -e '1,3d' -e "s/^module $stage\$/module ${stage}_r20/"
    } > ${stage}_r20.sv
    grep -q "^module ${stage}_r20\$" ${stage}_r20.sv || { echo "reference.sh: module $stage not renamed" >&2; exit 1; }
done
