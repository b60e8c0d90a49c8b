# Tool commands of the flow: synthesis, place and route, equivalence

PNR_THREADS ?= 8
SYNTHESIS = gatesyn --run-record $(FLOW_DIR)/synth/run_record.json tools/synth.tcl
LAYOUT = laypnr -threads $(PNR_THREADS) -no_splash -exit
EQUIVALENCE = tools/equivalence.sh
PICTURE = openroad -threads $(PNR_THREADS) -no_splash -exit
