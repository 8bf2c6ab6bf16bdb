#!/bin/sh
set -eu
kit=$1
out=$2
mkdir -p "$out"
count=0
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  test -f "$file" || { echo "cell_models: no RVT models in $kit" >&2; exit 1; }
  name=$(basename "$file")

  # The kit models RVT cells only. LVT and SLVT cells have the same function, so each copy
  # renames the cells, and the primitives with their include guards, which would otherwise
  # be defined once for all three flavours.
  for flavour in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g; s/(\b|_udp_def_)altos_/\1altos_${flavour}_/g" "$file" \
      > "$out/${flavour}_$name"
  done
  count=$((count + 1))
done
echo "cell_models: $count RVT model files, LVT and SLVT copies in $out"
