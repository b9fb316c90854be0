#!/usr/bin/env bash
# Four-state simulation of the reset check
# Arguments: file list, bench top, plusargs, seed
# Registers start unknown, which is the simulator's default. The thread count is pinned at 4.
set -u
exec poppy sim --threads 4 -f "$1" --top "$2" $3 --seed "$4"
