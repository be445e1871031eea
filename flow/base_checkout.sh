#!/bin/sh
# The sources of the base release, as the commit that built its layout holds them, in a folder of
# the build: flow/base_checkout.sh COMMIT FOLDER. The folder's build/ is FOLDER/../build, so that the
# base's own Makefile builds its layout there exactly as it did from a clean checkout of COMMIT.
# The checkout needs the repository's history (a full clone); it stands while COMMIT is the same.
set -u
commit=$1
folder=$2
if ! git cat-file -e "$commit^{commit}" 2> /dev/null && [ "$(git rev-parse --is-shallow-repository)" = true ]; then
  echo "base: commit $commit is not in this shallow clone; fetching the history"
  git fetch --quiet --unshallow || true
fi
if ! git cat-file -e "$commit^{commit}" 2> /dev/null; then
  echo "FAIL base: commit $commit is not in this clone; the base layout is rebuilt from history, so a shallow clone needs 'git fetch --unshallow'"
  exit 2
fi
if [ -f "$folder/.base_commit" ] && [ "$(cat "$folder/.base_commit")" = "$commit" ]; then
  echo "base: sources of $commit stand in $folder"
  exit 0
fi
rm -rf "$folder"
mkdir -p "$folder" "$(dirname "$folder")/build" || exit 2
git archive "$commit" | tar -x -C "$folder" || { echo "FAIL base: git archive of $commit"; exit 2; }
ln -s ../build "$folder/build"
echo "$commit" > "$folder/.base_commit"
echo "base: sources of $commit written to $folder"
