#!/usr/bin/env bash
# Layout pictures of the levels
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/pictures
platform=$FLOW_HOME/platforms/sky130hd
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef
cell_lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef"

# Draw the placed levels, or the routed ones with PICTURE_STAGE=route
stage=${PICTURE_STAGE:-place}
database=$([ "$stage" = route ] && echo 6_final || echo 3_place)

for level in ${PICTURE_LEVELS:-bar_group rotor_engine}; do
  echo "layout_pictures: $level at $database"
  variant=base
  if [ "$stage" = route ]; then
    variant=eco3
  fi
  printf 'read_db %s\nwrite_def %s\n' build/$level/results/sky130hd/$level/$variant/$database.odb build/pictures/$level.def \
    > build/pictures/$level.tcl
  openroad -no_splash -exit build/pictures/$level.tcl > build/pictures/$level.log 2>&1
  lefs=$cell_lefs
  if [ $level = rotor_engine ]; then
    lefs="$lefs $srams/sky130_sram_2kbyte_1rw1r_32x512_8.lef $srams/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
    lefs="$lefs views/gate_capture.lef build/bar_group/abstract/bar_group.lef"
  fi
  $PYTHON_EXE scripts/layout_picture.py build/pictures/$level.def runs/${level}_${stage}.png $lefs
done
