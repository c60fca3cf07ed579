#!/bin/bash
# Stage checkpoints. A checkpoint is one stage's database and the files that
# the next stages read beside it, compressed, with the content sums of every
# source that the stages up to it read (the build folder's sums files) and
# the versions of the tools that made it. It lets a build go on from that
# stage in a new build folder; restore refuses it when a source or a tool
# differs from the one it was made with.
#
#   checkpoint.sh pack ARCHIVE FILE... -- SUMS_FILE...
#   checkpoint.sh restore ARCHIVE TARGET [ROOT]
#
# FILE and TARGET are paths from the repository's root, where both commands
# run; restore writes every FILE of the archive under ROOT (default: the
# root itself) and fails unless TARGET is one of them. Sums files hold
# sha256sum lines with paths from the root.
set -euo pipefail

versions() {
  echo "openroad $(openroad -version 2>&1 | head -n 1)"
  echo "yosys $(yosys -V 2>&1 | head -n 1)"
}

pack() {
  local archive=$1
  shift
  local files=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
  done
  [ "${1:-}" = "--" ] || { echo "checkpoint: no -- before the sums files" >&2; exit 1; }
  shift
  [ ${#files[@]} -gt 0 ] || { echo "checkpoint: no files given" >&2; exit 1; }
  [ $# -gt 0 ] || { echo "checkpoint: no sums files given" >&2; exit 1; }
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  mkdir -p "$work/sums" "$work/files"
  for sum in "$@"; do
    [ -s "$sum" ] || { echo "checkpoint: missing sums file $sum" >&2; exit 1; }
    # Every source must still hold the content that the stage was built from.
    sha256sum --check --quiet "$sum" || { echo "checkpoint: a source changed since $sum" >&2; exit 1; }
    cp "$sum" "$work/sums/"
  done
  for file in "${files[@]}"; do
    case "$file" in /*|*..*) echo "checkpoint: $file is not a path from the root" >&2; exit 1 ;; esac
    [ -s "$file" ] || { echo "checkpoint: missing file $file" >&2; exit 1; }
    mkdir -p "$work/files/$(dirname "$file")"
    cp "$file" "$work/files/$file"
  done
  versions > "$work/versions.txt"
  echo "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)" > "$work/made_at.txt"
  mkdir -p "$(dirname "$archive")"
  tar -C "$work" --sort=name --owner=0 --group=0 --numeric-owner --mtime=@0 -cf - . \
    | xz -T 4 -6 > "$archive.new"
  mv "$archive.new" "$archive"
  echo "checkpoint: $archive, $(stat -c %s "$archive") bytes, ${#files[@]} files, $# sums files"
}

restore() {
  local archive=$1 target=$2 root=${3:-.}
  [ -s "$archive" ] || { echo "checkpoint: no archive $archive" >&2; exit 1; }
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  xz -dc "$archive" | tar -C "$work" -xf -
  [ -s "$work/files/$target" ] || { echo "checkpoint: $archive holds no $target" >&2; exit 1; }
  [ -s "$work/versions.txt" ] || { echo "checkpoint: $archive holds no tool versions" >&2; exit 1; }
  if ! diff <(versions) "$work/versions.txt" >&2; then
    echo "checkpoint: the tools differ from those that made $archive" >&2
    exit 1
  fi
  local count=0 failed=0
  for sum in "$work"/sums/*.sum; do
    [ -s "$sum" ] || { echo "checkpoint: $archive holds no sums files" >&2; exit 1; }
    if ! sha256sum --check --quiet "$sum" >&2 2>&1; then
      echo "checkpoint: sources of $(basename "$sum" .sum) differ from the checkpoint's" >&2
      failed=1
    fi
    count=$((count + 1))
  done
  if [ "$failed" -ne 0 ]; then
    echo "checkpoint: $archive does not match these sources; build from the start instead" >&2
    exit 1
  fi
  # The archive keeps no dates, so each file is dated now, and the target
  # last, so that it is newer than the archive and the files beside it and
  # make does not restore it again.
  local files
  files=$(cd "$work/files" && find . -type f ! -path "./$target" | sed 's|^\./||' | sort)
  for file in $files $target; do
    mkdir -p "$root/$(dirname "$file")"
    mv "$work/files/$file" "$root/$file.new"
    touch "$root/$file.new"
    mv "$root/$file.new" "$root/$file"
  done
  echo "checkpoint: $root/$target and $(echo $files | wc -w) other files from $archive" \
    "($(cat "$work/made_at.txt"), $count sums files match)"
}

case "${1:-}" in
  pack) shift; [ $# -ge 4 ] || { echo "usage: $0 pack ARCHIVE FILE... -- SUMS_FILE..." >&2; exit 2; }; pack "$@" ;;
  restore) shift; [ $# -ge 2 ] && [ $# -le 3 ] || { echo "usage: $0 restore ARCHIVE TARGET [ROOT]" >&2; exit 2; }
    restore "$@" ;;
  *) echo "usage: $0 pack|restore ..." >&2; exit 2 ;;
esac
