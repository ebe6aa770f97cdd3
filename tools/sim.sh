#!/usr/bin/env bash
# Simulator hook for the unit benches: compiles and runs the given sources at once.
# Arguments are the common ones (sources, -D, -I, --top, --seed, --timescale, +plusargs).
exec poppy sim --threads 1 --build-threads "${SIM_BUILD_THREADS:-2}" "$@"
