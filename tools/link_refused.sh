#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# link_refused.sh           passes only if gatesyn finds no such module
# ------------------------------------------------------------------------------
# tools/link_refused.sh top=NAME module=NAME macros=DIR log=FILE RTL..
#
# Links the RTL against the cells and the project's macro set. The check passes
# when the link fails on exactly one thing, the missing module.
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
for key in top module macros log; do
    if [[ -z ${setting[$key]+set} ]]; then
        echo "link_refused.sh: $key=... is missing" >&2
        exit 2
    fi
done

commands=("read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for lib in "${setting[macros]}"/*_slow_1p08V_125C.lib; do
    commands+=("read_liberty $lib")
done
commands+=("read_rtl -top ${setting[top]} ${rtl[*]}" "link_design")

mkdir -p "$(dirname "${setting[log]}")"
status=0
gatesyn -e "${commands[@]}" > "${setting[log]}" 2>&1 || status=$?

found=$(grep -F "ERROR: [SV-001]" "${setting[log]}" | grep -F "there is no module, interface, program or primitive '${setting[module]}'" || true)
errors=$(grep -c '^ERROR: \[SV-' "${setting[log]}" || true)
if (( status != 0 )) && (( errors == 1 )) && [[ -n $found ]]; then
    echo "$found"
    echo "link_refused.sh: link fails on ${setting[module]}, as it must"
    exit 0
fi

echo "link_refused.sh: expected the link to fail on ${setting[module]} alone; exit $status, log ${setting[log]}:" >&2
cat "${setting[log]}" >&2
exit 1
