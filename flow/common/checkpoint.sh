#!/bin/bash
# Stage checkpoints. A checkpoint is one stage's database, compressed, with
# the content sums of every source that the stages up to it read (the build
# folder's sums files) and the versions of the tools that made it. It lets a
# build go on from that stage in a new build folder; restore refuses it when
# a source or a tool differs from the one it was made with.
#
#   checkpoint.sh pack ARCHIVE DATABASE SUMS_FILE...
#   checkpoint.sh restore ARCHIVE DATABASE
#
# Sums files hold sha256sum lines with paths from the repository's root, and
# both commands run there.
set -euo pipefail

versions() {
  echo "openroad $(openroad -version 2>&1 | head -n 1)"
  echo "yosys $(yosys -V 2>&1 | head -n 1)"
}

pack() {
  local archive=$1 database=$2
  shift 2
  [ $# -gt 0 ] || { echo "checkpoint: no sums files given" >&2; exit 1; }

  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  mkdir -p "$work/sums"
  for sum in "$@"; do
    [ -s "$sum" ] || { echo "checkpoint: missing sums file $sum" >&2; exit 1; }
    # Every source must still hold the content that the stage was built from.
    sha256sum --check --quiet "$sum" || { echo "checkpoint: a source changed since $sum" >&2; exit 1; }
    cp "$sum" "$work/sums/"
  done
  cp "$database" "$work/$(basename "$database")"
  versions > "$work/versions.txt"
  echo "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)" > "$work/made_at.txt"
  mkdir -p "$(dirname "$archive")"
  tar -C "$work" --sort=name --owner=0 --group=0 --numeric-owner --mtime=@0 -cf - . \
    | xz -T 4 -6 > "$archive.new"
  mv "$archive.new" "$archive"
  echo "checkpoint: $archive, $(stat -c %s "$archive") bytes, $(ls "$work/sums" | wc -l) sums files"
}

restore() {
  local archive=$1 database=$2
  [ -s "$archive" ] || { echo "checkpoint: no archive $archive" >&2; exit 1; }

  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  xz -dc "$archive" | tar -C "$work" -xf -
  local name
  name=$(basename "$database")
  [ -s "$work/$name" ] || { echo "checkpoint: $archive holds no $name" >&2; exit 1; }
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
  mkdir -p "$(dirname "$database")"
  mv "$work/$name" "$database.new"
  mv "$database.new" "$database"
  echo "checkpoint: $database from $archive ($(cat "$work/made_at.txt"), $count sums files match)"
}

case "${1:-}" in
  pack) shift; [ $# -ge 3 ] || { echo "usage: $0 pack ARCHIVE DATABASE SUMS_FILE..." >&2; exit 2; }; pack "$@" ;;
  restore) shift; [ $# -eq 2 ] || { echo "usage: $0 restore ARCHIVE DATABASE" >&2; exit 2; }; restore "$@" ;;
  *) echo "usage: $0 pack|restore ..." >&2; exit 2 ;;
esac
