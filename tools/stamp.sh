#!/bin/sh
# Content-hash stamps for flow stages.
#   stamp.sh check STAMP ITEM...   exits 0 when STAMP holds the hash of the items
#   stamp.sh hash ITEM...          prints that hash, to be written into STAMP once the stage has run
# An item is a file, whose name and contents count, or "text:WORDS", whose words count.
# A missing file is an error, so a stage never passes on an input that is not there.

set -e
mode=$1
shift

digest() {
  for item in "$@"; do
    case $item in
      text:*) ;;
      *)
        if [ ! -f "$item" ]; then
          echo "stamp.sh: missing input $item" >&2
          return 2
        fi
        ;;
    esac
  done
  for item in "$@"; do
    case $item in
      text:*)
        printf '%s\n' "$item"
        ;;
      *)
        printf '%s ' "$item"
        sha256sum < "$item"
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
}

case $mode in
  check)
    stamp=$1
    shift
    hash=$(digest "$@") || exit 2
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]
    ;;
  hash)
    digest "$@"
    ;;
  *)
    echo "usage: stamp.sh check STAMP ITEM... | stamp.sh hash ITEM..." >&2
    exit 2
    ;;
esac
