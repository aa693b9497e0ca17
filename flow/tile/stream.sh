#!/bin/sh
# Stream the routed tile out, merging the kit's cell layouts
# Usage: flow/tile/stream.sh BUILD_DIR KIT_DIR
# The technology file names the LEFs relative to the DEF's folder, so it is
# written for that folder, under the build.
set -e
build="$1"
kit="$2"
mkdir -p "$build/gds" "$build/reports"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" --output "$build/gds/cms_tile.lyt" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  --reference-dir "$build"
klayout -zz -rd design_name=cms_tile -rd in_def="$build/final.def" \
  -rd in_files="$kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd layer_map= -rd out_file="$build/gds/cms_tile.gds" -rd tech_file="$build/gds/cms_tile.lyt" \
  -r "$FLOW_HOME/util/def2stream.py" > "$build/reports/gds.log" 2>&1 || { cat "$build/reports/gds.log"; exit 1; }
cat "$build/reports/gds.log"
if grep -q "ERROR" "$build/reports/gds.log"; then
  echo "tile-gds: stream-out reported errors"
  exit 1
fi
mv "$build/gds/cms_tile.gds" "$build/final.gds"
