#!/bin/bash
# A partition checkpoint: restore must give its database on these sources
# and tools, with every file that later steps read beside it, and must
# refuse it after one source line changes and when the tools' versions
# differ. CHECKPOINT_ARCHIVE and CHECKPOINT_TARGET (the database's path from
# the root) name the checkpoint, and CHECKPOINT_FILES the files beside it.
set -euo pipefail
cd "$(dirname "$0")/../.."
archive=${CHECKPOINT_ARCHIVE:?the checkpoint archive}
target=${CHECKPOINT_TARGET:?the checkpoint database}
files=${CHECKPOINT_FILES:?the files beside the checkpoint database}
script=flow/common/checkpoint.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# 1. These sources: the database comes back, under a folder of its own.
bash $script restore "$archive" "$target" "$work/good"
[ -s "$work/good/$target" ] || { echo "FAIL restore gave no database"; exit 1; }
for file in $files; do
  [ -s "$work/good/$file" ] || { echo "FAIL restore gave no $file, which a later step reads"; exit 1; }
done
echo "PASS restore on these sources, with the files beside the database: $files"

# 2. One source changed, in a copy of the tracked files: restore must fail.
mkdir -p "$work/tree"
git ls-files -z | xargs -0 cp --parents -t "$work/tree"
echo "// changed" >> "$work/tree/rtl/part/drain.sv"
if (cd "$work/tree" && bash $script restore "$archive" "$target" "$work/bad") > "$work/changed.log" 2>&1; then
  echo "FAIL restore took the checkpoint after rtl/part/drain.sv changed"; exit 1
fi
grep -q "sources of synth differ" "$work/changed.log" \
  || { echo "FAIL restore did not name the stage whose sources changed"; cat "$work/changed.log"; exit 1; }
[ ! -e "$work/bad" ] || { echo "FAIL restore left files behind"; exit 1; }
echo "PASS restore refuses a changed source"

# 3. Other tools: the same archive with another OpenROAD version recorded.
mkdir -p "$work/unpacked"
xz -dc "$archive" | tar -C "$work/unpacked" -xf -
sed -i 's/^openroad .*/openroad 0.0-other/' "$work/unpacked/versions.txt"
tar -C "$work/unpacked" -cf - . | xz -0 > "$work/other_tools.tar.xz"
if bash $script restore "$work/other_tools.tar.xz" "$target" "$work/bad" > "$work/tools.log" 2>&1; then
  echo "FAIL restore took a checkpoint made with other tools"; exit 1
fi
grep -q "the tools differ" "$work/tools.log" || { echo "FAIL restore gave no tools message"; cat "$work/tools.log"; exit 1; }
[ ! -e "$work/bad" ] || { echo "FAIL restore left files behind"; exit 1; }
echo "PASS restore refuses other tools"
