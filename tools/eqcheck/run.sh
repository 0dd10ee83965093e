#!/bin/sh
# Equivalence of the synthesized and the laid-out netlist with the RTL
set -eu

root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
lib_options=""
for lib in $libs; do lib_options="$lib_options --lib $lib"; done

# The checker refuses paths through links, so it runs in the real folder with its inputs below it
work=$(realpath "$EQUIV_DIR")
mkdir -p "$work/in"
sources=""
for file in $RTL_FILES; do sources="$sources $root/$file"; done

# Turn the scan outputs into inner wires
# Stitched chains drive them in the layout and ties in the synthesized netlist.
unport_scan() {
    sed -e '1,/);/ s/\bscan_out, //' -e '/^ *scan_out,$/d' -e 's/^\( *\)scan_out);$/\1);/' \
        -e 's/^\( *\)output \(\[[0-9]*:0\]\) scan_out;$/\1wire \2 scan_out;/' "$1" > "$2"
}

# Run one job
run_job() {
    job=$1
    sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$quoted|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" \
        "$root/tools/eqcheck/$job.yaml" > "$work/$job.yaml"
    if (cd "$work" && eqcheck --config $job.yaml > $job.run.log 2>&1); then
        grep "Verdict" "$work/$job.run.log" | sed 's/.*Verdict/Verdict/' | cut -c1-160
        echo "equivalence: $job pass"
    else
        grep "diagnosis\|Verdict" "$work/$job.run.log" | sed 's/.*\] //' | cut -c1-300
        echo "equivalence: $job fail"
        exit 1
    fi
}

# Synthesized netlist against the RTL
echo "equivalence: $SYNTH_DIR/$TOP.v against the RTL"
gatesyn ref --top "$TOP" $lib_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings"; then golden_x=dont_care; fi
rm -rf "$work/in/stages"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"
cp "$SYNTH_DIR/$TOP.v" "$work/in/synth.v"
run_job rtl

# Laid-out netlist against the synthesized one, register by register
if [ "$EQUIV_NETLIST" != "$SYNTH_DIR/$TOP.v" ]; then
    echo "equivalence: $EQUIV_NETLIST against $SYNTH_DIR/$TOP.v"
    unport_scan "$SYNTH_DIR/$TOP.v" "$work/in/synth.v"
    unport_scan "$EQUIV_NETLIST" "$work/in/layout.v"
    run_job layout
fi
