#!/bin/sh
set -eu
if [ $# -lt 1 ]; then
  echo "usage: stamp.sh STAMP [-t TEXT]... FILE..." >&2
  exit 2
fi
stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list"' EXIT
while [ $# -gt 0 ]; do
  case $1 in
    -t)
      printf 'text %s\n' "$2" >>"$list"
      shift 2
      continue
      ;;
  esac
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  printf 'file %s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$list"
  case $1 in
    *.f)
      for listed in $(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*//' "$1"); do
        [ -f "$listed" ] || listed=$(dirname "$1")/$listed
        if [ ! -f "$listed" ]; then
          echo "stamp.sh: $1 names a missing file $listed" >&2
          exit 1
        fi
        printf 'file %s %s\n' "$listed" "$(sha256sum <"$listed" | cut -d' ' -f1)" >>"$list"
      done
      ;;
  esac
  shift
done
# The stamp is rewritten only when the hash changes, so make sees a new date only then.
hash=$(sha256sum <"$list" | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" >"$stamp"
  echo "stamp.sh: $stamp changed"
fi
