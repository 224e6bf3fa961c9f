#!/bin/sh
set -e
routed=$1
instance=$2
out=$3

# The net on the instance's QN, by its netlist name and its index in the SPEF
net=$(grep -F -A6 "\\$instance " "$routed/11_route.v" | sed -n 's/.*\.QN(\([^)]*\)).*/\1/p' | head -1)
if [ -z "$net" ]; then
  echo "no QN net of $instance in $routed/11_route.v"
  exit 1
fi
index=$(awk -v net="$net" '$2 == net && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$routed/11_route.spef")

# The netlist as routed, and the SPEF without that net's parasitics
mkdir -p "$out"
ln -sf "$(realpath "$routed/11_route.v")" "$out/11_route.v"
awk -v key="${index:-$net}" '$1 == "*D_NET" && $2 == key { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$routed/11_route.spef" > "$out/11_route.spef"
if cmp -s "$routed/11_route.spef" "$out/11_route.spef"; then
  echo "no parasitics of $net to leave out"
  exit 1
fi
echo "$out: 11_route.spef without the parasitics of $net"
