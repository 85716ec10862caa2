#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv_netlists.sh         eqcheck of one netlist against another
# ------------------------------------------------------------------------------
# tools/equiv_netlists.sh out=DIR golden=FILE netlist=FILE top=NAME macros=DIR
#                         threads=N budget=SECONDS clocks=A,B,..
#                         [hold=PORT=V,..] [removed=PORT,..]
#
# Without hold= and removed= both netlists keep every port, scan included,
# and no input is held, so the layout's changes are proved in every mode.
# Only eqcheck's exit 0 passes.
set -euo pipefail

declare -A setting
for word in "$@"; do
    if [[ $word =~ ^([a-z]+)=(.*)$ ]]; then
        setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
        echo "equiv_netlists.sh: unknown word $word" >&2
        exit 2
    fi
done
for key in out golden netlist top macros threads budget clocks; do
    if [[ -z ${setting[$key]+set} ]]; then
        echo "equiv_netlists.sh: $key=... is missing" >&2
        exit 2
    fi
done
for file in "${setting[golden]}" "${setting[netlist]}"; do
    [[ -f $file ]] || { echo "equiv_netlists.sh: $file is missing" >&2; exit 2; }
done

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "${setting[out]}")
rm -rf "$work"
mkdir -p "$work/in"

# The removed outputs become inner wires of both copies
IFS=, read -r -a removed <<< "${setting[removed]:-}"
for side in golden:golden netlist:net; do
    python3 - "${setting[${side%%:*}]}" "$work/in/${side#*:}.v" "${removed[@]}" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
for port in ports:
    head = re.sub(r"\s*,\s*\\?%s\b" % re.escape(port), "", head)
    body, count = re.subn(r"\boutput\s+((?:\[\d+:\d+\]\s*)?)\\?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
    if count != 1:
        sys.exit(f"equiv_netlists.sh: no output {port} in {source}")
open(target, "w").write(head + ");" + body)
EOF
done

libs=("$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$work/in/golden.v" "$work/in/net.v" | sort -u); do
    libs+=("$(realpath "${setting[macros]}/${macro}_slow_1p08V_125C.lib")")
done

quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
IFS=, read -r -a clocks <<< "${setting[clocks]}"
IFS=, read -r -a holds <<< "${setting[hold]:-}"
constants=()
for hold in "${holds[@]}"; do
    constants+=("${hold%%=*}: ${hold#*=}")
done

{
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: '${setting[top]}'"
    echo "verilog_design2_top: '${setting[top]}'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "control_rule: off"
    if (( ${#constants[@]} )); then
        echo "constants: {$(IFS=,; echo "${constants[*]}")}"
    fi
    echo "budget_wall_s: ${setting[budget]}"
    echo "threads: ${setting[threads]}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|error|ERROR' run.log | tail -5 || true
case $status in
    0) echo "equiv_netlists.sh: ${setting[netlist]} equals ${setting[golden]}" ;;
    1) echo "equiv_netlists.sh: ${setting[netlist]} differs from ${setting[golden]} (see $work/run.log)" ;;
    *) echo "equiv_netlists.sh: no answer, exit $status (see $work/run.log)" ;;
esac
exit "$status"
