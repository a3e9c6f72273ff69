#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

export HANDOFF_DIR="${1:-${HANDOFF_DIR:-build/handoff}}"
log_dir=build/handoff_reading
mkdir -p "$log_dir"

openroad -no_init -no_splash -exit -threads 4 runs/handoff_reading/lef.tcl 2>&1 | tee "$log_dir/lef.log"

for corner in ss ff; do
    CORNER=$corner sta -no_init -no_splash -exit -threads 4 runs/handoff_reading/liberty.tcl 2>&1 \
        | tee "$log_dir/liberty_$corner.log"
done

sta -no_init -no_splash -exit -threads 4 runs/handoff_reading/netlist_spef.tcl 2>&1 | tee "$log_dir/netlist_spef.log"

"${PYTHON_EXE:-python3}" runs/handoff_reading/gds.py "$HANDOFF_DIR" 2>&1 | tee "$log_dir/gds.log"
