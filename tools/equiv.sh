#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh                  eqcheck of a netlist against the RTL
# ------------------------------------------------------------------------------
# tools/equiv.sh out=DIR netlist=FILE top=NAME stages=DIR macros=DIR threads=N
#                budget=SECONDS clocks=A,B,.. hold=PORT=V,.. removed=PORT,.. RTL..
#
# Writes the reference of the RTL, a copy of the netlist without the scan
# outputs, and the job, then runs eqcheck. Only its exit 0 passes.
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
for key in out netlist top stages macros threads budget clocks hold removed; do
    if [[ -z ${setting[$key]+set} ]]; then
        echo "equiv.sh: $key=... is missing" >&2
        exit 2
    fi
done
if (( ${#rtl[@]} == 0 )); then
    echo "equiv.sh: no RTL files" >&2
    exit 2
fi

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with every input one folder below
work=$(realpath -m "${setting[out]}")
rm -rf "$work"
mkdir -p "$work/in"

# Cells, and the macros that the netlist holds, at the slow corner
libs=("$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "${setting[netlist]}" | sort -u); do
    libs+=("$(realpath "${setting[macros]}/${macro}_slow_1p08V_125C.lib")")
done

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
IFS=, read -r -a removed <<< "${setting[removed]}"
ref_args=(--top "${setting[top]}" --ignore-assertions --threads "${setting[threads]}")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in "${removed[@]}"; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.found" "${rtl[@]}"

# Undriven nets, x and unchecked case pragmas of the RTL may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "equiv.sh: the RTL leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" | head -20
fi

# ------------------------------------------------------------------------------
# Candidate
# ------------------------------------------------------------------------------
# The removed outputs become inner wires of the copy
python3 - "${setting[netlist]}" "$work/in/net.v" "${removed[@]}" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
for port in ports:
    head = re.sub(r"\s*,\s*\\?%s\b" % re.escape(port), "", head)
    body, count = re.subn(r"\boutput\s+((?:\[\d+:\d+\]\s*)?)\\?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
    if count != 1:
        sys.exit(f"equiv.sh: no output {port} in {source}")
open(target, "w").write(head + ");" + body)
EOF

cp -r "${setting[stages]}" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}

IFS=, read -r -a clocks <<< "${setting[clocks]}"
IFS=, read -r -a holds <<< "${setting[hold]}"
constants=()
for hold in "${holds[@]}"; do
    constants+=("${hold%%=*}: ${hold#*=}")
done

# Several clocks need control_rule off, so glitches and crossings stay unchecked
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '${setting[top]}'"
    echo "verilog_design2_top: '${setting[top]}'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "control_rule: off"
    echo "constants: {$(IFS=,; echo "${constants[*]}")}"
    echo "hints: ['in/stages']"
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
    0) echo "equiv.sh: ${setting[netlist]} equals the RTL" ;;
    1) echo "equiv.sh: ${setting[netlist]} differs from the RTL (see $work/run.log)" ;;
    *) echo "equiv.sh: no answer, exit $status (see $work/run.log)" ;;
esac
exit "$status"
