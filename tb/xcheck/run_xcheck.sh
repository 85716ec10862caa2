#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_xcheck.sh             four-state reset runs and their verdict
# ------------------------------------------------------------------------------
# Usage: XCHECK_SIMULATOR="CMD" tb/xcheck/run_xcheck.sh out=DIR [fault=NAME]
#            [runs="together core fe ahb frame"] [jobs=2] [budget=SECONDS] FILES...
#
# FILES are the models and the design, RTL or netlist, in compile order.
# A run is named by the reset released last and alone (together, core, fe,
# ahb), and frame is together followed by one frame with an export.
# Without fault= every run must print XCHECK PASS and exit 0. With fault=
# every run must print XCHECK FAIL with trg_valid unknown, which shows that
# the check catches flops left at X.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
here=${here#"$PWD"/}

declare -A setting=([out]= [fault]=none [runs]="together core fe ahb frame" [jobs]=2 [budget]=1800)
files=()
for word in "$@"; do
    case $word in
        *=*) setting[${word%%=*}]=${word#*=} ;;
        *)   files+=("$word") ;;
    esac
done

fail() {
    echo "xcheck: $*" >&2
    exit 1
}

# inputs
[[ -n ${setting[out]} ]] || fail "no out= folder"
[[ -n ${XCHECK_SIMULATOR:-} ]] || fail "XCHECK_SIMULATOR is not set"
(( ${#files[@]} > 0 )) || fail "no design files"
for file in "${files[@]}" "$here/xcheck_watch.sv" "$here/xcheck_tb.sv"; do
    [[ -f $file ]] || fail "$file is missing"
done

out=${setting[out]}
rm -rf "$out"
mkdir -p "$out"
{
    echo "-DFUNCTIONAL"
    printf '%s\n' "${files[@]}" "$here/xcheck_watch.sv" "$here/xcheck_tb.sv"
} > "$out/files.f"
sha256sum "${files[@]}" > "$out/inputs.sha256"

# one run, its exit status and wall time into RUN.status
run_one() {
    local name=$1 start status=0
    local plusargs=(+release="$name")
    [[ $name != frame ]] || plusargs=(+release=together +frame)
    [[ ${setting[fault]} == none ]] || plusargs+=(+fault="${setting[fault]}")
    start=$(date +%s.%N)
    timeout "${setting[budget]}" $XCHECK_SIMULATOR -f "$out/files.f" --top xcheck_tb --seed 1 \
        "${plusargs[@]}" > "$out/$name.log" 2>&1 || status=$?
    printf '%s %.1f\n' "$status" "$(echo "$(date +%s.%N) - $start" | bc)" > "$out/$name.status"
}

# runs, a few at a time
running=0
for name in ${setting[runs]}; do
    run_one "$name" &
    running=$((running + 1))
    if (( running >= setting[jobs] )); then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

# verdict of each run
outputs=(evt_ready hreadyout hresp trg_valid trg_last scan_out0 scan_out1 scan_out2 scan_out3
         scan_out4 scan_out5 scan_out6 scan_out7 hrdata trg_data)
failed=0
for name in ${setting[runs]}; do
    log=$out/$name.log
    read -r status seconds < "$out/$name.status"
    problem=
    for output in "${outputs[@]}"; do
        grep -q "^XCHECK $output " "$log" || problem="no line for $output"
    done
    if (( status == 124 )); then
        problem="over the budget of ${setting[budget]} s"
    elif [[ ${setting[fault]} == none ]]; then
        if (( status != 0 )); then
            problem=${problem:-"exit $status"}
        elif ! grep -q '^XCHECK PASS$' "$log" || grep -q '^XCHECK FAIL' "$log"; then
            problem=${problem:-"XCHECK FAIL"}
        fi
    else
        if ! grep -q '^XCHECK FAIL' "$log" || grep -q '^XCHECK PASS' "$log"; then
            problem=${problem:-"the fault was not caught"}
        elif ! grep -q '^XCHECK trg_valid .* unknown [1-9]' "$log"; then
            problem=${problem:-"trg_valid was not found unknown"}
        fi
    fi

    grep '^XCHECK ' "$log" | grep -v '^XCHECK ERROR' | sed "s/^/$name: /" || true
    grep -m 5 '^XCHECK ERROR' "$log" | sed "s/^/$name: /" || true
    if [[ -n $problem ]]; then
        echo "xcheck: $name FAILED in $seconds s ($problem, $log)"
        failed=$((failed + 1))
    elif [[ ${setting[fault]} == none ]]; then
        echo "xcheck: $name passed in $seconds s"
    else
        echo "xcheck: $name failed as it must with fault ${setting[fault]}, in $seconds s"
    fi
done

(( failed == 0 ))
