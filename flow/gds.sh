#!/bin/bash
# Stream a level's final DEF and the cells' and macros' layouts into one GDS
set -euo pipefail
level_dir="$PROJECT_ROOT/$BUILD_ROOT/$LEVEL"
work="$level_dir/gds"
rm -rf "$work"
mkdir -p "$work"

# Layer technology with the LEF paths the DEF needs; the LEF paths count from the DEF's folder
cp "$TECH_LEF" "$work/tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$PLATFORM_DIR/sg13g2.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$work/tech.lef" "$SC_LEF" $ADDITIONAL_LEFS \
    --reference-dir "$level_dir" \
    --map-files "$PLATFORM_DIR/sg13g2.map"

layouts="$PLATFORM_DIR/gds/sg13g2_stdcell.gds"
for macro in $GDS_MACROS; do
    layouts="$layouts $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$macro.gds"
done
layouts="$layouts ${BLOCK_GDS:-}"

# The SRAMs' layouts ship some edge and corner cells of their bit arrays empty
export GDS_ALLOW_EMPTY='RM_IHPSG13_(1P|2P)_BITKIT_.*'
klayout -zz -rd design_name="$LEVEL" \
    -rd in_def="$level_dir/final.def" \
    -rd in_files="$layouts" \
    -rd seal_file="" \
    -rd out_file="$work/final.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="$PLATFORM_DIR/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py"
mv "$work/final.gds" "$level_dir/final.gds"
echo "gds: wrote $level_dir/final.gds"
