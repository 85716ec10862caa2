#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lint.sh                   gatesyn lint of the RTL under its chip rules
# ------------------------------------------------------------------------------
# tools/lint.sh top=NAME macros=DIR out=DIR RTL..
#
# The kit's clock gate and mux models hold primitives that lint cannot build,
# so the kit cells that the RTL places are declared by their ports alone.
set -euo pipefail

declare -A setting
rtl=()
for word in "$@"; do
    if [[ $word =~ ^([a-z]+)=(.*)$ ]]; then
        setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
        rtl+=("$word")
    fi
done
for key in top macros out threads; do
    if [[ -z ${setting[$key]+set} ]]; then
        echo "lint.sh: $key=... is missing" >&2
        exit 2
    fi
done

mkdir -p "${setting[out]}"
cells=${setting[out]}/kit_cells.v
cat > "$cells" <<'CELLS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
endmodule
CELLS

ours=(--ours "$cells")
for macro in $(grep -ohE '\bRM_IHPSG13_\w+' "${rtl[@]}" | sort -u); do
    ours+=(--ours "${setting[macros]}/$macro.v")
done
for core in "${setting[macros]}"/RM_IHPSG13_*_core_behavioral*.v; do
    ours+=(--ours "$core")
done

gatesyn lint --rules chip --threads "${setting[threads]}" --empty-blackboxes --top "${setting[top]}" \
    --lists "${setting[out]}/" -D FUNCTIONAL "${ours[@]}" "${rtl[@]}" 2>&1 | tee "${setting[out]}/lint.log"
