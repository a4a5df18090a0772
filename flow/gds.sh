#!/usr/bin/env bash
# GDS stream-out: final.def merged with the cell layouts in KLayout
set -euo pipefail

build="$1"
platform="$FLOW_HOME/platforms/asap7"
lef="$platform/lef"

# Technology file with the LEFs that the DEF needs, written for this run
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$lef/asap7_tech_1x_201209.lef" \
    "$lef"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$lef"/fakeram_256x128.lef "$lef"/fakeram_256x64.lef "$lef"/fakeregfile_64x64.lef \
  --reference-dir "$build"

# The SRAMs have abstracts only, so their cells stay empty in the stream
export GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*'
klayout -zz -rd design_name=bise_eru \
  -rd in_def="$build/final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"
