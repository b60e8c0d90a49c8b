# Compact derivative: the release 2.0 derivative's function with its own ID, laid out
# from synthesis in the cost-down chip's smaller outline, with new pins and supply pins

COMPACT_DIR ?= build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_ID_PATCH ?= compact/id.patch
COMPACT_REFERENCE := $(COMPACT_DIR)/reference
COMPACT_RTL := $(addprefix $(COMPACT_SRC)/,$(RTL) $(LP_NEW_RTL))
COMPACT_DESIGN := designs/ici_compact.json
COMPACT_CONFIG := signoff/ici_compact.toml
COMPACT_THREADS ?= $(PNR_THREADS)
# Stage scripts of its own first, then the low-power derivative's spares, then the base's
COMPACT_STAGE_DIR ?= compact lp
# An outline trial adds a settings file of its own after the derivative's
COMPACT_SETTINGS ?= compact/settings.tcl
# The clock tree stage balances the new gates' subtrees against the registers that feed them
COMPACT_BACKEND_SETTINGS ?= compact/backend_settings.tcl compact/balance_gates.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) RTL="$(COMPACT_RTL)" PNR_THREADS=$(COMPACT_THREADS) \
    FLOW_STAGE_DIR="$(COMPACT_STAGE_DIR)" FLOW_SETTINGS="$(COMPACT_SETTINGS)" \
    FLOW_BACKEND_SETTINGS="$(COMPACT_BACKEND_SETTINGS)" PIN_SOURCE_DEF= SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    PIN_TABLE=compact/pins_release_3_0.txt LP_SUBMAKE=1 COMPACT_SUBMAKE=1

# The rules below belong to the calling make alone, as those of the low-power derivative do
ifndef COMPACT_SUBMAKE

.PHONY: compact-rtl compact-synth compact-place compact-global-route compact-cts compact-route compact-final
.PHONY: compact-proof compact-gate-proof compact-bench compact-signoff compact-ci-flow compact-early

compact-rtl: $(COMPACT_SRC)/patched

# The release 2.0 derivative's source with the ID of this revision. The reference
# stops before the power changes, as the release 2.0 derivative's does.
$(COMPACT_SRC)/patched: $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_ID_PATCH) $(COMPACT_ID_PATCH) $(LP_PATCH) $(RTL) \
        $(wildcard tb/*.sv model/*.py tests/cases/*/*.hex tests/unit/*/*)
	rm -rf $(COMPACT_SRC) $(COMPACT_REFERENCE)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_TREES) $(COMPACT_SRC)/
	rm -rf $(COMPACT_SRC)/model/__pycache__
	for patch in $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_ID_PATCH) $(COMPACT_ID_PATCH); do \
	    patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	cp -r $(COMPACT_SRC) $(COMPACT_REFERENCE)
	patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH)
	python3 $(COMPACT_SRC)/model/gen_cases.py > $(COMPACT_DIR)/cases.log
	python3 $(COMPACT_SRC)/model/gen_cases.py --check >> $(COMPACT_DIR)/cases.log
	touch $@

$(COMPACT_RTL): $(COMPACT_SRC)/patched

compact-synth: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) place

# Outlines are judged here, with the congestion map and the layout picture
compact-global-route: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) $(COMPACT_DIR)/global_route.odb

compact-cts: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) cts

compact-route: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) route

compact-final: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) final $(COMPACT_DIR)/final_slow.spef

# Continuous integration: the flow through global placement with its constraint
# checks, then the early sign-off run and the floorplan check on the placed DEF
compact-ci-flow: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) ci-flow

compact-early: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) $(COMPACT_DIR)/detail_place.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/detail_place.def --out $(SIGNOFF_OUT)/compact_early

# Proof of the final netlist against the derivative's RTL, with the hints of its own synthesis
compact-proof: compact-final
	FLOW_DIR=$(COMPACT_DIR) SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_RTL="$(COMPACT_RTL)" $(EQUIVALENCE) $(COMPACT_DIR)/final.v

# The clock gates change nothing: the synthesized netlist against the RTL without the power changes
compact-gate-proof: compact-synth
	FLOW_DIR=$(COMPACT_DIR)/gate_proof SYNTH_DIR=$(COMPACT_DIR)/synth \
	    SYNTH_RTL="$(addprefix $(COMPACT_REFERENCE)/,$(RTL))" $(EQUIVALENCE) $(COMPACT_DIR)/synth.v

# The locked testbench on the derivative's RTL, with its gate assertions on
compact-bench: compact-rtl
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/compact_bench

# Whole sign-off of the derivative, held to its row of runs/signoff.csv since release 3.0
COMPACT_SIGNOFF_RECORD ?=

compact-signoff: $(call unless_built,compact-final)
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_DIR)/signoff $(COMPACT_SIGNOFF_RECORD)

# Own checks. These read what make compact-final left and build nothing.
.PHONY: compact-scan-shift compact-check-floorplan compact-clock-tree compact-power-table compact-reports

compact-scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(COMPACT_DIR)/final.v --build $(CHECKS_DIR)/compact_scan_shift \
	    --simulator "$(CHECK_GATE_SIMULATION)"

# The level's own ratio, utilization, pin sides and bands on the placed DEF, the routed outline and layers on the final one
.PHONY: compact-check-floorplan-placed compact-congestion

compact-check-floorplan-placed:
	@mkdir -p $(CHECKS_DIR)
	FLOW_DIR=$(COMPACT_DIR) FLOW_SETTINGS="$(COMPACT_SETTINGS)" $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/compact_check_floorplan_placed.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/compact_check_floorplan_placed.log; exit $$status

compact-check-floorplan: compact-check-floorplan-placed
	FLOW_DIR=$(COMPACT_DIR) FLOW_SETTINGS="$(COMPACT_SETTINGS)" CHECK_DEF=$(COMPACT_DIR)/final.def CHECK_ROUTED=1 \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(CHECKS_DIR)/compact_check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/compact_check_floorplan.log; exit $$status

# Congestion map of the global route, from the guides against the tracks that the back end's
# layer adjustments leave
CONGESTION_ADJUST = $(shell sed -n 's/^set route_adjustments {\(.*\)}$$/\1/p' flow/backend_settings.tcl)

compact-congestion:
	@mkdir -p $(COMPACT_DIR)/reports
	CONGESTION_DB=$(COMPACT_DIR)/global_route.odb CONGESTION_OUT=$(COMPACT_DIR)/reports/congestion.csv \
	    CONGESTION_ADJUST="$(CONGESTION_ADJUST)" $(LAYOUT) scripts/congestion_map.tcl > $(COMPACT_DIR)/logs/congestion.log 2>&1 || \
	    { tail -5 $(COMPACT_DIR)/logs/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(COMPACT_DIR)/reports/congestion.csv --png $(COMPACT_DIR)/reports/congestion.png \
	    --title "compact derivative, global route" | tee $(COMPACT_DIR)/reports/congestion.txt

# Insertion delay, skew and tree cells against the release 2.0 derivative, one session a corner
compact-clock-tree:
	$(MAKE) --no-print-directory lp-clock-tree LP_CLOCK_TREE_DIRS="$(LP_DIR) $(COMPACT_DIR)"

compact-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(COMPACT_DIR)/signoff POWER_NETLIST=$(COMPACT_DIR)/final.v

compact-reports: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) reports

# Hand-off views of the fifth revision
COMPACT_HANDOFF_DIR := $(COMPACT_DIR)/handoff

$(eval $(call handoff_rules,$(COMPACT_DIR),$(COMPACT_HANDOFF_DIR),$(COMPACT_DIR)/stamps))

handoff: $(call handoff_views,$(COMPACT_HANDOFF_DIR))

endif
