#!/bin/sh
# Collects each level's hand-off views under BUILD/handoff/LEVEL with a checksum list.
set -eu
build=${BUILD:-build}

for level in bf_part bf_top; do
  out=$build/handoff/$level
  rm -rf "$out"
  mkdir -p "$out"
  for view in final.gds final.v final.spef final_slow.spef final_fast.spef; do
    test -s "$build/$level/$view" || { echo "handoff: $build/$level/$view is missing or empty" >&2; exit 1; }
    cp "$build/$level/$view" "$out/$level${view#final}"
  done
  for mode in func shift bist; do
    cp "sdc/$level.$mode.sdc" "$out/"
  done
  cp "flow/$level.pins" "$out/"
done

# the partition's abstract and timing models
out=$build/handoff/bf_part
test -s "$build/bf_part/bf_part.lef" || { echo "handoff: $build/bf_part/bf_part.lef is missing or empty" >&2; exit 1; }
cp "$build/bf_part/bf_part.lef" "$out/"
for corner in slow typical fast; do
  for view in lib latency; do
    test -s "$build/bf_part/bf_part_$corner.$view" || { echo "handoff: $build/bf_part/bf_part_$corner.$view is missing or empty" >&2; exit 1; }
    cp "$build/bf_part/bf_part_$corner.$view" "$out/"
  done
done

for level in bf_part bf_top; do
  (cd "$build/handoff/$level" && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS)
done
echo "handoff views in $build/handoff"
