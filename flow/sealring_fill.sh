#!/usr/bin/env bash
set -euo pipefail
input=$(realpath "$1")
output=$(realpath -m "$2")
work=$(realpath "$3")
flow=$(dirname "$(realpath "$0")")

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts

# SEAL RING
# The ring spans the whole die, which starts at the origin.
size=$(python3 -c "
import klayout.db as db
layout = db.Layout()
layout.read('$input')
box = layout.top_cell().dbbox()
print(box.width(), box.height())
")
read -r width height <<<"$size"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$input" -rd output="$work/sealed.gds" \
  -rd width="$width" -rd height="$height"

# ACTIV AND GATPOLY FILL
# The kit's Activ step takes far too long on a die of this size, so the
# fill is drawn in tiles around the cells.
klayout -zz -r "$flow/tile_fill.py" -rd step=front -rd input_gds="$work/sealed.gds" -rd output_gds="$work/tiles.gds"

# METAL FILL
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$work/metal.gds" -rd no_activ "$work/tiles.gds"
klayout -zz -r "$flow/tile_fill.py" -rd step=metal2 -rd input_gds="$work/metal.gds" -rd output_gds="$output"
