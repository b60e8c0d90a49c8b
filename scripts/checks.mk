# Own checks: scan shift, four-state reset, iteration cycles and TopMetal2, on the base and the ECO revision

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

# ECO revision. These read what make eco-final left and build nothing, so a
# missing view or patched source fails.
ECO_DESIGN ?= designs/ici_eco.json
ECO_SCAN_NETLIST ?= $(ECO_DIR)/final.v
ECO_BASE_NETLIST ?= $(FLOW_DIR)/final.v
ECO_DEF ?= $(ECO_DIR)/final.def
ECO_GDS ?= $(ECO_DIR)/final.gds
ECO_FOUR_STATE_REPLACE ?=
ECO_ITERATION_LOGS ?=
ECO_THRESHOLD_LOGS ?=
ECO_THRESHOLD_WORKLOAD ?= +case=threshold_4k
ECO_THRESHOLD_MODES ?= +case_2k=threshold_2k +case_4k=threshold_4k

.PHONY: eco-scan-shift eco-four-state eco-check-iteration eco-check-topmetal2 eco-check-floorplan

# No stitch report exists for the ECO, so its chains are traced from the netlist.
# The routed base's chains must appear in them in their own order.
eco-scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(ECO_SCAN_NETLIST) --compare $(ECO_BASE_NETLIST) \
	    --build $(CHECKS_DIR)/eco_scan_shift --simulator "$(CHECK_GATE_SIMULATION)"

# THRESHOLD (0x01C) must read 0 after reset
ECO_RESET_REGISTERS ?= 01C=0

eco-four-state:
	python3 scripts/four_state/run.py --design $(ECO_DESIGN) --build $(CHECKS_DIR)/eco_four_state \
	    $(addprefix --replace ,$(ECO_FOUR_STATE_REPLACE)) $(addprefix --register ,$(ECO_RESET_REGISTERS)) \
	    --simulator "$(CHECK_SIMULATION)"

# Once with the cases' own THRESHOLD of 0, once with the threshold cases in both runs
eco-check-iteration:
	status=0; \
	python3 scripts/check_iteration.py --design $(ECO_DESIGN) --build $(CHECKS_DIR)/eco_iteration \
	    $(if $(ECO_ITERATION_LOGS),$(addprefix --log ,$(ECO_ITERATION_LOGS)),--simulator "$(CHECK_SIMULATION)") || status=1; \
	python3 scripts/check_iteration.py --design $(ECO_DESIGN) --build $(CHECKS_DIR)/eco_iteration_threshold \
	    --plusargs "workload=$(ECO_THRESHOLD_WORKLOAD)" --plusargs "modes=$(ECO_THRESHOLD_MODES)" --nonzero-threshold \
	    $(if $(ECO_THRESHOLD_LOGS),$(addprefix --log ,$(ECO_THRESHOLD_LOGS)),--simulator "$(CHECK_SIMULATION)") || status=1; \
	exit $$status

# The GDS is merged from the DEF in a step of its own, so an older one is stale
eco-check-topmetal2:
	@test $(ECO_GDS) -nt $(ECO_DEF) || \
	    { echo "check topmetal2: $(ECO_GDS) is missing or older than $(ECO_DEF)"; echo "FAIL: check topmetal2"; exit 1; }
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO_GDS)

# The routed database holds tree, hold and filler cells, so utilization stays a check of the base floorplan
eco-check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(ECO_DEF) CHECK_ROUTED=1 $(LAYOUT) scripts/check_floorplan.tcl > $(CHECKS_DIR)/eco_check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/eco_check_floorplan.log; exit $$status
