#!/usr/bin/env bash
# Simulator hook for the gate-level checks: four states from unknown, cell timing left out.
# Arguments are the common ones (sources, --top, --timescale, +plusargs).
exec poppy sim --threads "${SIM_THREADS:-3}" --build-threads "${SIM_BUILD_THREADS:-3}" -nospecify "$@"
