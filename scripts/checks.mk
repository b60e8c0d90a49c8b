# Own checks: scan shift on the stitched netlist, four-state reset and iteration cycles

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= $(FLOW_DIR)/scan_stitch.v
SCAN_REPORT ?= $(FLOW_DIR)/logs/scan_stitch.log
FOUR_STATE_REPLACE ?=
ITERATION_LOGS ?=
PYTHON_EXE ?= python3

.PHONY: scan-shift four-state check-iteration check-topmetal2

# Reads what make ci-flow left and builds nothing, so a missing netlist or report fails
scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --build $(CHECKS_DIR)/scan_shift --simulator "$(CHECK_GATE_SIMULATION)"

four-state:
	python3 scripts/four_state/run.py --design design.json --build $(CHECKS_DIR)/four_state \
	    $(addprefix --replace ,$(FOUR_STATE_REPLACE)) --simulator "$(CHECK_SIMULATION)"

# Runs the testbench's workload and modes runs, or reads their logs from ITERATION_LOGS
check-iteration:
	python3 scripts/check_iteration.py --design design.json --build $(CHECKS_DIR)/iteration \
	    $(if $(ITERATION_LOGS),$(addprefix --log ,$(ITERATION_LOGS)),--simulator "$(CHECK_SIMULATION)")

# TopMetal2 belongs to the chip: the block's GDS must leave it empty
check-topmetal2: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FLOW_DIR)/final.gds
