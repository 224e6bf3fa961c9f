#!/bin/sh
set -e
recipes=$1
lane=$2
top=$3
out=$4

# A case folder links every view of a hand-off folder but those it replaces.
link_views() {
  mkdir -p "$2"
  for view in "$1"/*; do
    ln -s "$(realpath "$view")" "$2/"
  done
}

edit_view() {
  rm "$3"
  sed -f "$1" "$2" > "$3"
  if cmp -s "$2" "$3"; then
    echo "$1 changed nothing in $2"
    exit 1
  fi
}

# LANE LIBERTY LEFT OUT AT THE TOP
link_views "$lane" "$out/no_lane_liberty/lane"
link_views "$top" "$out/no_lane_liberty/convolver"
rm "$out/no_lane_liberty/lane/lane_ss.lib"

# LANE SPEF LEFT OUT
link_views "$lane" "$out/no_spef/lane"
rm "$out/no_spef/lane/lane_all_corners.spef"

# LANE SPEF WITHOUT A TENTH OF ITS NETS
link_views "$lane" "$out/spef_gaps/lane"
edit_view "$recipes/spef_gaps.sed" "$lane/lane_all_corners.spef" "$out/spef_gaps/lane/lane_all_corners.spef"

# CORE PERIOD CUT
link_views "$lane" "$out/short_period/lane"
edit_view "$recipes/short_period.sed" "$lane/lane_func.sdc" "$out/short_period/lane/lane_func.sdc"

# PORT THAT THE LANE DOES NOT HAVE
link_views "$lane" "$out/unknown_port/lane"
edit_view "$recipes/unknown_port.sed" "$lane/lane_func.sdc" "$out/unknown_port/lane/lane_func.sdc"

# SDC THAT SOURCES ANOTHER FILE
link_views "$lane" "$out/source_line/lane"
edit_view "$recipes/source_line.sed" "$lane/lane_func.sdc" "$out/source_line/lane/lane_func.sdc"

# LANE OUTPUTS WITHOUT OUTPUT DELAYS
link_views "$lane" "$out/no_output_delay/lane"
edit_view "$recipes/no_output_delay.sed" "$lane/lane_func.sdc" "$out/no_output_delay/lane/lane_func.sdc"
