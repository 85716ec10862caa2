#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# make_macro_set.sh         SRAM views of the kit, withdrawn shapes left out
# ------------------------------------------------------------------------------
# Usage: scripts/make_macro_set.sh [OUT]    (OUT defaults to build/macros)
#
# Copies lef, lib (slow, typ, fast), verilog and gds of every sg13g2_sram shape
# that the memory release still offers into one flat folder. The withdrawn
# shapes get no view at all, so a design or netlist that instantiates one fails
# at link.
set -euo pipefail

out=${1:-build/macros}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=(RM_IHPSG13_1P_1024x64_c2_bm_bist)
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)

if [[ ! -d $kit/lef ]]; then
    echo "make_macro_set: no SRAM views under $kit" >&2
    exit 1
fi

# Fresh folder, filled beside the old one and swapped in at the end
staging=$out.new
rm -rf "$staging"
mkdir -p "$staging"

# Behavioural cores that the shape models instantiate
cp "$kit"/verilog/RM_IHPSG13_*_core_behavioral*.v "$staging/"

shapes=()
for lef in "$kit"/lef/RM_IHPSG13_*.lef; do
    shape=$(basename "$lef" .lef)
    if [[ " ${withdrawn[*]} " == *" $shape "* ]]; then
        continue
    fi

    views=("$lef" "$kit/verilog/$shape.v" "$kit/gds/$shape.gds")
    for corner in "${corners[@]}"; do
        views+=("$kit/lib/${shape}_$corner.lib")
    done
    for view in "${views[@]}"; do
        if [[ ! -f $view ]]; then
            echo "make_macro_set: $shape lacks $view" >&2
            exit 1
        fi
    done

    cp "${views[@]}" "$staging/"
    shapes+=("$shape")
done

# A withdrawn shape must not come back through any view
for shape in "${withdrawn[@]}"; do
    if find "$staging" -name "$shape*" | grep -q .; then
        echo "make_macro_set: withdrawn $shape is still in the set" >&2
        exit 1
    fi
done

printf '%s\n' "${shapes[@]}" > "$staging/shapes.txt"
printf '%s\n' "${withdrawn[@]}" > "$staging/withdrawn.txt"

rm -rf "$out"
mv "$staging" "$out"
echo "make_macro_set: ${#shapes[@]} shapes in $out, withdrawn: ${withdrawn[*]}"
