#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv_rtl.sh              eqcheck of one RTL against another, from reset
# ------------------------------------------------------------------------------
# tools/equiv_rtl.sh out=DIR golden=LIST candidate=LIST top=NAME macros=DIR
#                    threads=N budget=SECONDS clocks=A,B,.. resets=PORT=V,..
#                    cycles=N [hold=PORT=V,..] [unset=WORD]
#
# LIST is a file with one RTL file on each line. The golden is written with
# gatesyn ref; eqcheck reads no word cells in a candidate, so the candidate
# RTL is synthesized at effort 0 with its stages, and gatesyn's self-check
# of that netlist must pass. The two are compared in mode reset: every reset
# is held for the given ticks of every clock, and the outputs must agree
# from then on. Only eqcheck's exit 0 passes.
set -euo pipefail

declare -A setting
for word in "$@"; do
    if [[ $word =~ ^([a-z]+)=(.*)$ ]]; then
        setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
        echo "equiv_rtl.sh: unknown word $word" >&2
        exit 2
    fi
done
for key in out golden candidate top macros threads budget clocks resets cycles; do
    if [[ -z ${setting[$key]+set} ]]; then
        echo "equiv_rtl.sh: $key=... is missing" >&2
        exit 2
    fi
done
for list in "${setting[golden]}" "${setting[candidate]}"; do
    [[ -f $list ]] || { echo "equiv_rtl.sh: $list is missing" >&2; exit 2; }
    while read -r file; do
        [[ -f $file ]] || { echo "equiv_rtl.sh: $file of $list is missing" >&2; exit 2; }
    done < "$list"
done

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "${setting[out]}")
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# References
# ------------------------------------------------------------------------------
libs=("$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
mapfile -t golden_files < "${setting[golden]}"
mapfile -t candidate_files < "${setting[candidate]}"
for macro in $(grep -ohE '\bRM_IHPSG13_1P_\w+_bm_bist\b' "${golden_files[@]}" "${candidate_files[@]}" | sort -u); do
    libs+=("$(realpath "${setting[macros]}/${macro}_slow_1p08V_125C.lib")")
done

ref_args=(--top "${setting[top]}" --ignore-assertions --threads "${setting[threads]}")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
gatesyn ref "${ref_args[@]}" -o "$work/in/golden.v" --findings "$work/in/golden.found" "${golden_files[@]}"

# ------------------------------------------------------------------------------
# Candidate
# ------------------------------------------------------------------------------
synth_args=(--top "${setting[top]}" --ignore-assertions --threads "${setting[threads]}" --effort 0 --same-polarity)
for lib in "${libs[@]}"; do
    synth_args+=(--lib "$lib")
done
gatesyn "${synth_args[@]}" --stages "$work/in/stages" -o "$work/in/candidate.v" "${candidate_files[@]}" \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 2; }
if ! grep -q 'PROOF-001.*self-check: proved' "$work/synth.log"; then
    echo "equiv_rtl.sh: gatesyn did not prove its netlist of the candidate (see $work/synth.log)"
    exit 2
fi

# The release RTL leaves no value open, so an x of the golden is no licence
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.found"; then
    echo "equiv_rtl.sh: the golden leaves values open:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.found" | head -20
fi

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

mapping() {
    local list=() pair
    for pair in "$@"; do
        list+=("${pair%%=*}: ${pair#*=}")
    done
    local IFS=,
    echo "{${list[*]}}"
}

IFS=, read -r -a clocks <<< "${setting[clocks]}"
IFS=, read -r -a resets <<< "${setting[resets]}"
IFS=, read -r -a holds <<< "${setting[hold]:-}"

{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '${setting[top]}'"
    echo "verilog_design2_top: '${setting[top]}'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: reset"
    echo "reset: $(mapping "${resets[@]}")"
    echo "reset_cycles: ${setting[cycles]}"
    echo "unset_registers: ${setting[unset]:-fixed}"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "control_rule: off"
    if (( ${#holds[@]} )); then
        echo "constants: $(mapping "${holds[@]}")"
    fi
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
    0) echo "equiv_rtl.sh: ${setting[candidate]} equals ${setting[golden]} from reset" ;;
    1) echo "equiv_rtl.sh: ${setting[candidate]} differs from ${setting[golden]} (see $work/run.log)" ;;
    *) echo "equiv_rtl.sh: no answer, exit $status (see $work/run.log)" ;;
esac
exit "$status"
