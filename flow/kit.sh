#!/bin/sh
# Builds the run-time ASAP7 kit as a farm of links. Every view of the
# withdrawn fakeram7_2048x39 is left out, so a netlist that still names it
# fails to link.
set -eu

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit=$1
case $kit in
  /*) ;;
  *) kit=$PWD/$kit ;;
esac
withdrawn='*fakeram7_2048x39*'

test -d "$platform" || { echo "kit: no platform at $platform" >&2; exit 1; }
rm -rf "$kit.new"
mkdir -p "$kit.new"

cd "$platform"
find . -type d | while read -r dir; do
  mkdir -p "$kit.new/$dir"
done
find . \( -type f -o -type l \) ! -name "$withdrawn" | while read -r file; do
  ln -s "$platform/${file#./}" "$kit.new/$file"
done

# WITHDRAWN SHAPE
if find "$kit.new" -name "$withdrawn" | grep -q .; then
  echo "kit: a 2048x39 view is still linked" >&2
  exit 1
fi

rm -rf "$kit"
mv "$kit.new" "$kit"
echo "kit: $(find "$kit" -type l | wc -l) views linked from $platform"
