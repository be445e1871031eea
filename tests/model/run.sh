#!/bin/sh
# Unit tests of the reference model, and the check that the committed cases match their generator
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
if ! python3 -c "import pytest" 2>/dev/null; then
  echo "pytest is not installed: the model tests cannot run" >&2
  exit 1
fi
exec python3 -m pytest -q -p no:cacheprovider tests/model
