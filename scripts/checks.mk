# Own checks: scan shift, four-state reset, iteration cycles and TopMetal2, on the base and every later revision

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

# ECO revisions. These read what make eco-final or eco-id-final left and build
# nothing, so a missing view or patched source fails. Each check runs on the
# build folder ECO_REVISION_DIR with the design file ECO_DESIGN, which are the
# release 1.0 ECO revision's unless given. ECO_START_NETLIST and ECO_IDENTIFIER
# belong to the revision too, so give them with another folder. The eco-id-
# targets run the same rules on the ID revision, and the -both targets on the two.
ECO_REVISION_DIR ?= $(ECO_DIR)
ECO_DESIGN ?= designs/ici_eco.json
ECO_START_NETLIST ?= $(FLOW_DIR)/final.v
ECO_CHAINS_UNCHANGED ?=
ECO_IDENTIFIER ?= 49434901
ECO_SCAN_NETLIST ?= $(ECO_REVISION_DIR)/final.v
ECO_DEF ?= $(ECO_REVISION_DIR)/final.def
ECO_GDS ?= $(ECO_REVISION_DIR)/final.gds
ECO_CHECKS_OUT = $(CHECKS_DIR)/$(notdir $(ECO_REVISION_DIR))
ECO_FOUR_STATE_REPLACE ?=
ECO_ITERATION_LOGS ?=
ECO_THRESHOLD_LOGS ?=
ECO_THRESHOLD_WORKLOAD ?= +case=threshold_4k
ECO_THRESHOLD_MODES ?= +case_2k=threshold_2k +case_4k=threshold_4k

ECO_CHECKS := scan-shift four-state check-iteration check-topmetal2 check-floorplan
ECO_ID_CHECKS := $(addprefix eco-id-,$(ECO_CHECKS))
ECO_BOTH_CHECKS := $(addprefix eco-,$(addsuffix -both,$(ECO_CHECKS)))

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) $(ECO_ID_CHECKS) $(ECO_BOTH_CHECKS)

# ID revision: a metal-only change on the release 1.0 ECO database, so its chains
# must be exactly those of its start
# Low-power derivative: the threshold and the ID of its own, on its own layout
LP_CHECKS := lp-four-state lp-check-iteration lp-check-topmetal2
.PHONY: $(LP_CHECKS)
$(LP_CHECKS): ECO_REVISION_DIR = $(LP_DIR)
$(LP_CHECKS): ECO_DESIGN = $(LP_DESIGN)
$(LP_CHECKS): ECO_IDENTIFIER = 49434903

# Compact derivative: the same function with its own ID, in its own outline
COMPACT_CHECKS := compact-four-state compact-check-iteration compact-check-topmetal2
.PHONY: $(COMPACT_CHECKS)
$(COMPACT_CHECKS): ECO_REVISION_DIR = $(COMPACT_DIR)
$(COMPACT_CHECKS): ECO_DESIGN = $(COMPACT_DESIGN)
$(COMPACT_CHECKS): ECO_IDENTIFIER = 49434904

# Faster speed grade: the same function at 9.114 ns with its own ID; its design file gives the period
FAST_CHECKS := fast-four-state fast-check-iteration fast-check-topmetal2
.PHONY: $(FAST_CHECKS)
$(FAST_CHECKS): ECO_REVISION_DIR = $(FAST_DIR)
$(FAST_CHECKS): ECO_DESIGN = $(FAST_DESIGN)
$(FAST_CHECKS): ECO_IDENTIFIER = 49434905

$(ECO_ID_CHECKS): ECO_REVISION_DIR = $(ECO_ID_DIR)
$(ECO_ID_CHECKS): ECO_DESIGN = $(ECO_ID_DESIGN)
$(ECO_ID_CHECKS): ECO_START_NETLIST = $(ECO_DIR)/final.v
$(ECO_ID_CHECKS): ECO_CHAINS_UNCHANGED = 1
$(ECO_ID_CHECKS): ECO_IDENTIFIER = 49434902

# Both revisions, each to its end
$(ECO_BOTH_CHECKS): eco-%-both:
	@status=0; for target in eco-$* eco-id-$*; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# No stitch report exists for an ECO revision, so its chains are traced from the
# netlist. The chains of the netlist it starts from must appear in them in their
# own order.
eco-scan-shift eco-id-scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(ECO_SCAN_NETLIST) --compare $(ECO_START_NETLIST) \
	    $(if $(ECO_CHAINS_UNCHANGED),--unchanged) --build $(ECO_CHECKS_OUT)_scan_shift --simulator "$(CHECK_GATE_SIMULATION)"

# THRESHOLD (0x01C) must read 0 after reset, and ID (0x000) the revision's own value
ECO_RESET_REGISTERS ?= 01C=0 000=$(ECO_IDENTIFIER)

eco-four-state eco-id-four-state lp-four-state compact-four-state fast-four-state fast-eco-four-state:
	python3 scripts/four_state/run.py --design $(ECO_DESIGN) --build $(ECO_CHECKS_OUT)_four_state \
	    $(addprefix --replace ,$(ECO_FOUR_STATE_REPLACE)) $(addprefix --register ,$(ECO_RESET_REGISTERS)) \
	    --simulator "$(CHECK_SIMULATION)"

# Once with the cases' own THRESHOLD of 0, once with the threshold cases in both runs
eco-check-iteration eco-id-check-iteration lp-check-iteration compact-check-iteration fast-check-iteration fast-eco-check-iteration:
	status=0; \
	python3 scripts/check_iteration.py --design $(ECO_DESIGN) --build $(ECO_CHECKS_OUT)_iteration \
	    $(if $(ECO_ITERATION_LOGS),$(addprefix --log ,$(ECO_ITERATION_LOGS)),--simulator "$(CHECK_SIMULATION)") || status=1; \
	python3 scripts/check_iteration.py --design $(ECO_DESIGN) --build $(ECO_CHECKS_OUT)_iteration_threshold \
	    --plusargs "workload=$(ECO_THRESHOLD_WORKLOAD)" --plusargs "modes=$(ECO_THRESHOLD_MODES)" --nonzero-threshold \
	    $(if $(ECO_THRESHOLD_LOGS),$(addprefix --log ,$(ECO_THRESHOLD_LOGS)),--simulator "$(CHECK_SIMULATION)") || status=1; \
	exit $$status

# The GDS is merged from the DEF in a step of its own, so an older one is stale
eco-check-topmetal2 eco-id-check-topmetal2 lp-check-topmetal2 compact-check-topmetal2 fast-check-topmetal2 fast-eco-check-topmetal2:
	@test $(ECO_GDS) -nt $(ECO_DEF) || \
	    { echo "check topmetal2: $(ECO_GDS) is missing or older than $(ECO_DEF)"; echo "FAIL: check topmetal2"; exit 1; }
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO_GDS)

# The routed database holds tree, hold and filler cells, so utilization stays a check of the base floorplan
eco-check-floorplan eco-id-check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(ECO_DEF) CHECK_ROUTED=1 $(LAYOUT) scripts/check_floorplan.tcl > $(ECO_CHECKS_OUT)_check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(ECO_CHECKS_OUT)_check_floorplan.log; exit $$status
