#!/usr/bin/env bash
# Simulator hook for the power check: runs the netlist testbench and writes the activity
# of one scope, from a time in ps to the end of the run, as SAIF.
# Usage: power_sim.sh ACTIVITY_FILE SCOPE FROM_PS common arguments (sources, --top, --timescale, +plusargs)
activity="$1"
scope="$2"
from_ps="$3"
shift 3
exec poppy sim --threads "${SIM_THREADS:-1}" --build-threads "${SIM_BUILD_THREADS:-1}" -nospecify \
  --activity "$activity" --activity-scope "$scope" --activity-from "$from_ps" "$@"
