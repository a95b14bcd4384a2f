#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

odb="$1"
png="$2"
width="${3:-600}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

cat > "$scratch/def.tcl" <<TCL
source flow/common.tcl
read_libraries
read_db $odb
write_def $scratch/layout.def
TCL
openroad -no_init -no_splash -exit "$scratch/def.tcl" > "$scratch/def.log" 2>&1 || { tail "$scratch/def.log"; exit 1; }

lef_dir="$FLOW_HOME/platforms/asap7/lef"
lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $lef_dir/fakeram7_256x256.lef ${EXTRA_LEFS:-}"
DEF="$scratch/layout.def" PNG="$png" WIDTH="$width" LEFS="$lefs" klayout -zz -r scripts/layout_png.py
