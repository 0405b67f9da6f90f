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
# The ring spans the whole die, which starts at the origin. The kit's script
# hands its width to the PCell's w, which the PCell draws along y, so the
# die's height goes in as the width and its width as the height.
size=$(python3 -c "
import klayout.db as db
layout = db.Layout()
layout.read('$input')
box = layout.top_cell().dbbox()
print(box.width(), box.height())
")
read -r width height <<<"$size"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$input" -rd output="$work/sealed.gds" \
  -rd width="$height" -rd height="$width"

# ACTIV AND GATPOLY FILL
# The kit's Activ step takes far too long on a die of this size, so the
# fill is drawn in tiles around the cells.
klayout -zz -r "$flow/tile_fill.py" -rd step=front -rd die="$width $height" \
  -rd input_gds="$work/sealed.gds" -rd output_gds="$work/tiles.gds"

# METAL FILL
# Metal2 to Metal5 are tiled first, and the kit's pass keeps clear of those tiles.
klayout -zz -r "$flow/tile_fill.py" -rd step=metal -rd die="$width $height" \
  -rd input_gds="$work/tiles.gds" -rd output_gds="$work/metal_tiles.gds"
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$output" -rd no_activ "$work/metal_tiles.gds"

