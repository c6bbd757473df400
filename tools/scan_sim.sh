#!/bin/sh
# ============================================================================
# scan_sim.sh
# Four-state netlist simulation of the scan shift with poppy
# ============================================================================

# Words: file list, top module, seed, threads
exec poppy sim -f "$1" --top "$2" --seed "$3" --timescale 1ns/1ps \
  --threads "$4" --build-threads "$4"
