#!/usr/bin/env bash
# Runs a testbench in poppy: simulate.sh FILELIST TOP [PLUSARGS]
# The file list names the cell and SRAM models after -v, so that only the
# bench is a top. Netlists run from X with the kit's models and no timing.
set -euo pipefail
list=$1
top=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-1}" -f "$list" --top "$top" "$@"
