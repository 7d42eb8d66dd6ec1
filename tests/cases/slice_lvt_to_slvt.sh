#!/usr/bin/env bash
# Synthesized warp slice with every LVT cell turned into its SLVT twin. The SLVT share check must fail on it:
#   tests/cases/slice_lvt_to_slvt.sh
#   make check-slvt SLVT_FILES=build/checks/cases/slice_lvt_to_slvt.v
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/checks/cases
sed -E 's/_ASAP7_75t_L(\s)/_ASAP7_75t_SL\1/' build/fwu_warp_slice/1_synth.v > build/checks/cases/slice_lvt_to_slvt.v
