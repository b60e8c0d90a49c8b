# Tool commands of the flow: synthesis, place and route, equivalence

PNR_THREADS ?= 8
SYNTHESIS = gatesyn --run-record $(FLOW_DIR)/synth/run_record.json tools/synth.tcl
LAYOUT = laypnr -threads $(PNR_THREADS) -no_splash -exit
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_PAIRED = tools/equivalence_paired.sh
PICTURE = openroad -threads $(PNR_THREADS) -no_splash -exit

# Simulation for the checks of scripts/checks.mk: each command is given a file list with -f and plusargs
CHECK_THREADS ?= 3
CHECK_SIMULATION = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps
CHECK_GATE_SIMULATION = $(CHECK_SIMULATION) -nospecify

# Skew bound of the router's own tree builder, and the GDS merge
export LAYOUT_TREE_OPTIONS := -max_skew 0.15
GDS_MERGE = klayout -zz -r
