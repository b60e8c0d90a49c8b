# Faster speed grade: the compact derivative's function with its own ID and the pipeline
# changes that 9.114 ns needs, laid out from synthesis as a drop-in for release 3.0: the same
# outline, macro places, pins, pin order and supply pins

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_ID_PATCH ?= fast/id.patch
FAST_PIPELINE_PATCH ?= fast/pipeline.patch
FAST_REFERENCE := $(FAST_DIR)/reference
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL) $(LP_NEW_RTL))
FAST_DESIGN := designs/ici_fast.json
FAST_CONFIG := signoff/ici_fast.toml
FAST_THREADS ?= $(PNR_THREADS)
FAST_SDC := constraints/ici_fast_func.sdc
FAST_SDC_FILES := constraints/ici_fast_func.sdc constraints/ici_shift.sdc constraints/ici_common.sdc
# Release 3.0's final DEF gives the pins, and the pins check holds the macros to it
FAST_PIN_SOURCE ?= $(COMPACT_DIR)/final.def
# The low-power derivative's pins-from-DEF and spares stages, then the base's
FAST_STAGE_DIR ?= lp
FAST_SETTINGS ?= compact/settings.tcl fast/settings.tcl
FAST_BACKEND_SETTINGS ?= compact/backend_settings.tcl compact/balance_gates.tcl fast/backend_settings.tcl

FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR) RTL="$(FAST_RTL)" PNR_THREADS=$(FAST_THREADS) \
    SDC=$(FAST_SDC) SDC_FILES="$(FAST_SDC_FILES)" \
    FLOW_STAGE_DIR="$(FAST_STAGE_DIR)" FLOW_SETTINGS="$(FAST_SETTINGS)" \
    FLOW_BACKEND_SETTINGS="$(FAST_BACKEND_SETTINGS)" PIN_SOURCE_DEF=$(FAST_DIR)/pin_source.def PIN_TABLE= \
    SIGNOFF_CONFIG=$(FAST_CONFIG) LP_SUBMAKE=1 COMPACT_SUBMAKE=1 FAST_SUBMAKE=1

# The rules below belong to the calling make alone, as those of the other derivatives do
ifndef FAST_SUBMAKE

.PHONY: fast-rtl fast-synth fast-place fast-global-route fast-cts fast-route fast-final
.PHONY: fast-proof fast-gate-proof fast-bench fast-signoff fast-ci-flow fast-early

fast-rtl: $(FAST_SRC)/patched

# Release 3.0's source with the ID of this revision and the pipeline changes. The reference
# stops before the power changes, as the other derivatives' do.
$(FAST_SRC)/patched: $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_ID_PATCH) $(COMPACT_ID_PATCH) $(FAST_ID_PATCH) \
        $(FAST_PIPELINE_PATCH) $(LP_PATCH) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*/*.hex tests/unit/*/*)
	rm -rf $(FAST_SRC) $(FAST_REFERENCE)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_TREES) $(FAST_SRC)/
	rm -rf $(FAST_SRC)/model/__pycache__
	for patch in $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_ID_PATCH) $(COMPACT_ID_PATCH) $(FAST_ID_PATCH) $(FAST_PIPELINE_PATCH); do \
	    patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	cp -r $(FAST_SRC) $(FAST_REFERENCE)
	patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH)
	python3 $(FAST_SRC)/model/gen_cases.py > $(FAST_DIR)/cases.log
	python3 $(FAST_SRC)/model/gen_cases.py --check >> $(FAST_DIR)/cases.log
	touch $@

$(FAST_RTL): $(FAST_SRC)/patched

# A copy of release 3.0's DEF, so that this make has no rule that could rebuild that
# revision from the speed grade's database. Release 3.0 is brought up to date first.
$(FAST_DIR)/pin_source.def: FORCE
	$(MAKE) --no-print-directory compact-final
	@mkdir -p $(@D)
	cmp -s $(FAST_PIN_SOURCE) $@ || cp $(FAST_PIN_SOURCE) $@

FAST_INPUTS := $(FAST_SRC)/patched $(FAST_DIR)/pin_source.def

fast-synth: $(FAST_SRC)/patched
	$(FAST_MAKE) synth

fast-place: $(FAST_INPUTS)
	$(FAST_MAKE) place

# Changes are judged here and at placement, at 9.114 ns
fast-global-route: $(FAST_INPUTS)
	$(FAST_MAKE) $(FAST_DIR)/global_route.odb

fast-cts: $(FAST_INPUTS)
	$(FAST_MAKE) cts

fast-route: $(FAST_INPUTS)
	$(FAST_MAKE) route

fast-final: $(FAST_INPUTS)
	$(FAST_MAKE) final $(FAST_DIR)/final_slow.spef

# Continuous integration: the flow through global placement with its constraint checks
# (the pins check against release 3.0 runs inside it), then the early sign-off run, the
# floorplan check and the supply grid against release 3.0 on the placed DEF
fast-ci-flow: $(FAST_INPUTS)
	$(FAST_MAKE) ci-flow

fast-early: $(FAST_INPUTS)
	$(FAST_MAKE) $(FAST_DIR)/detail_place.def
	signoff run $(FAST_CONFIG) --early $(FAST_DIR)/detail_place.def --out $(SIGNOFF_OUT)/fast_early

# Proof of the final netlist against the speed grade's RTL, with the hints of its own synthesis
fast-proof: fast-final
	FLOW_DIR=$(FAST_DIR) SYNTH_DIR=$(FAST_DIR)/synth SYNTH_RTL="$(FAST_RTL)" $(EQUIVALENCE) $(FAST_DIR)/final.v

# The clock gates change nothing: the synthesized netlist against the RTL without the power changes
fast-gate-proof: fast-synth
	FLOW_DIR=$(FAST_DIR)/gate_proof SYNTH_DIR=$(FAST_DIR)/synth \
	    SYNTH_RTL="$(addprefix $(FAST_REFERENCE)/,$(RTL))" $(EQUIVALENCE) $(FAST_DIR)/synth.v

# The locked testbench on the speed grade's RTL at 9.114 ns, with its gate assertions on
fast-bench: fast-rtl
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/fast_bench

# Whole sign-off of the speed grade, held to its row of runs/signoff.csv
FAST_SIGNOFF_RECORD ?=

fast-signoff: $(call unless_built,fast-final)
	signoff run $(FAST_CONFIG) --out $(FAST_DIR)/signoff $(FAST_SIGNOFF_RECORD)

# Own checks. These read what make fast-final left and build nothing.
.PHONY: fast-scan-shift fast-check-floorplan fast-check-floorplan-placed fast-grid-placed fast-check-grid
.PHONY: fast-clock-tree fast-power-table fast-reports fast-clock-loads fast-congestion fast-endpoints

fast-scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(FAST_DIR)/final.v --build $(CHECKS_DIR)/fast_scan_shift \
	    --simulator "$(CHECK_GATE_SIMULATION)"

# The compact outline's own ratio, utilization, pin sides and bands on the placed DEF, the routed
# outline and layers on the final one
fast-check-floorplan-placed:
	@mkdir -p $(CHECKS_DIR)
	FLOW_DIR=$(FAST_DIR) FLOW_SETTINGS="$(FAST_SETTINGS)" $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/fast_check_floorplan_placed.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/fast_check_floorplan_placed.log; exit $$status

fast-check-floorplan: fast-check-floorplan-placed
	FLOW_DIR=$(FAST_DIR) FLOW_SETTINGS="$(FAST_SETTINGS)" CHECK_DEF=$(FAST_DIR)/final.def CHECK_ROUTED=1 \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(CHECKS_DIR)/fast_check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/fast_check_floorplan.log; exit $$status

# Supply wiring equal to release 3.0's, on the placed DEF (CI) and on the final one
fast-grid-placed: $(FAST_DIR)/pin_source.def
	python3 scripts/check_grid_frozen.py $(FAST_DIR)/pin_source.def $(FAST_DIR)/detail_place.def

fast-check-grid:
	python3 scripts/check_grid_frozen.py $(COMPACT_DIR)/final.def $(FAST_DIR)/final.def

# No clock tree cell without loads on the final netlist
fast-clock-loads:
	python3 scripts/check_clock_loads.py $(FAST_DIR)/final.v

# Congestion map of the global route, as for the compact derivative
fast-congestion:
	@mkdir -p $(FAST_DIR)/reports
	FLOW_SETTINGS="$(FAST_SETTINGS)" CONGESTION_DB=$(FAST_DIR)/global_route.odb CONGESTION_OUT=$(FAST_DIR)/reports/congestion.csv \
	    CONGESTION_ADJUST="$(CONGESTION_ADJUST)" $(LAYOUT) scripts/congestion_map.tcl > $(FAST_DIR)/logs/congestion.log 2>&1 || \
	    { tail -5 $(FAST_DIR)/logs/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(FAST_DIR)/reports/congestion.csv --png $(FAST_DIR)/reports/congestion.png \
	    --title "speed grade, global route" | tee $(FAST_DIR)/reports/congestion.txt

# Insertion delay at both corners, skew and tree cells against release 3.0, one session a corner
fast-clock-tree:
	$(MAKE) --no-print-directory lp-clock-tree LP_CLOCK_TREE_DIRS="$(COMPACT_DIR)" \
	    FLOW_SETTINGS="$(COMPACT_SETTINGS)" FLOW_BACKEND_SETTINGS="$(COMPACT_BACKEND_SETTINGS)"
	$(MAKE) --no-print-directory lp-clock-tree LP_CLOCK_TREE_DIRS="$(FAST_DIR)" \
	    FLOW_SETTINGS="$(FAST_SETTINGS)" FLOW_BACKEND_SETTINGS="$(FAST_BACKEND_SETTINGS)"

# Setup slack by endpoint group at 9.114 ns: release 3.0's final layout timed at the new period,
# then the speed grade's
fast-endpoints:
	@mkdir -p $(FAST_DIR)/reports/release_3.0
	FLOW_DIR=$(COMPACT_DIR) FLOW_SETTINGS="$(FAST_SETTINGS)" FLOW_BACKEND_SETTINGS="$(FAST_BACKEND_SETTINGS)" \
	    ENDPOINTS_REPORT_DIR=$(FAST_DIR)/reports/release_3.0 $(LAYOUT) flow/report_endpoints.tcl \
	    > $(FAST_DIR)/logs/report_endpoints_release_3.0.log 2>&1 || { tail -5 $(FAST_DIR)/logs/report_endpoints_release_3.0.log; exit 1; }
	FLOW_DIR=$(FAST_DIR) FLOW_SETTINGS="$(FAST_SETTINGS)" FLOW_BACKEND_SETTINGS="$(FAST_BACKEND_SETTINGS)" \
	    $(LAYOUT) flow/report_endpoints.tcl > $(FAST_DIR)/logs/report_endpoints.log 2>&1 || \
	    { tail -5 $(FAST_DIR)/logs/report_endpoints.log; exit 1; }
	@cat $(FAST_DIR)/reports/release_3.0/endpoints_slow.txt; echo; cat $(FAST_DIR)/reports/endpoints_slow.txt

fast-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(FAST_DIR)/signoff POWER_NETLIST=$(FAST_DIR)/final.v

fast-reports: $(FAST_INPUTS)
	$(FAST_MAKE) reports

# Hand-off views of the sixth revision, written by the speed grade's own make, whose
# settings name its constraints
FAST_HANDOFF_DIR := $(FAST_DIR)/handoff
FAST_HANDOFF_VIEWS := $(call handoff_views,$(FAST_HANDOFF_DIR))

.PHONY: fast-handoff
fast-handoff: $(FAST_INPUTS)
	$(FAST_MAKE) $(FAST_HANDOFF_VIEWS)

$(FAST_HANDOFF_VIEWS): fast-handoff

handoff: fast-handoff

endif
