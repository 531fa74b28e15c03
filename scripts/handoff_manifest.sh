#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=${1:?usage: handoff_manifest.sh HANDOFF_DIR}
build=$(dirname "$handoff")
manifest=$handoff/MANIFEST
rm -f "$manifest" "$manifest.new"

# view, file in the hand-off, what it was copied from, make target
views=()
for level in rule_bank hdr_pipe upf_slice; do
  views+=("gds $level/$level.gds $build/$level/final.gds gds-$level")
  views+=("lef $level/$level.lef $build/$level/$level.lef abstract-$level")
  for corner in SS FF TT; do
    views+=("liberty_$corner $level/${level}_$corner.lib $build/$level/${level}_$corner.lib abstract-$level")
  done
  views+=("netlist $level/$level.v $build/$level/final.v route-$level")
  views+=("spef $level/$level.spef $build/$level/final.spef route-$level")
  for corner in SS FF TT; do
    for mode in func shift; do
      views+=("sdc_${mode}_$corner $level/${level}_$corner.$mode.sdc scripts/handoff_sdc.tcl handoff")
    done
  done
  views+=("spares $level/${level}_spares.txt scripts/spare_list.py handoff")
done
views+=("flat_netlist upf_slice_flat.v scripts/flat_netlist.sh handoff")

missing=0
for view in "${views[@]}"; do
  read -r name file source target <<< "$view"
  if [ ! -s "$handoff/$file" ]; then
    echo "FAIL  $file missing or empty in $handoff"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "handoff: $missing of ${#views[@]} views missing, no manifest written"
  exit 1
fi

commit=$(git rev-parse HEAD)
if [ -z "$(git --no-optional-locks status --porcelain)" ]; then
  tree=clean
else
  tree="modified, the views may differ from the commit"
fi
banks=$(grep -oE '^ *rule_bank [A-Za-z_0-9]+' "$handoff/upf_slice/upf_slice.v" | awk '{print $2}' | paste -sd ' ' -)

{
  echo "design    upf_slice"
  echo "commit    $commit"
  echo "tree      $tree"
  echo "written   $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "rule_bank views serve every bank instance: $banks"
  echo
  printf '%-13s %-34s %-34s %-19s %s\n' view file source target sha256
  for view in "${views[@]}"; do
    read -r name file source target <<< "$view"
    sum=$(sha256sum "$handoff/$file" | cut -d' ' -f1)
    printf '%-13s %-34s %-34s %-19s %s\n' "$name" "$file" "$source" "$target" "$sum"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
cat "$manifest"
echo "handoff: ${#views[@]} views in $handoff, manifest $manifest"
