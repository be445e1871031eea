#!/bin/sh
# Checks of the committed PHY views against each other and the bench's PHY model, with the bad
# inputs under tests/cases/phy_views that must each fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
python3 tests/views/check_phy_views.py --views views --model tb/d2d_rxphy.sv --cases tests/cases/phy_views
