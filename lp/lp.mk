# Low-power derivative: the release 1.1 function with its own ID, laid out again from synthesis

LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_ID_PATCH ?= lp/id.patch
LP_PATCH ?= lp/power.patch
LP_REFERENCE := $(LP_DIR)/reference
LP_NEW_RTL ?=
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL) $(LP_NEW_RTL))
LP_DESIGN := designs/ici_lp.json
LP_PIN_SOURCE ?= $(ECO_ID_DIR)/final.def
LP_THREADS ?= $(PNR_THREADS)
LP_STAGE_DIR ?= lp
LP_SETTINGS ?= lp/settings.tcl
LP_BACKEND_SETTINGS ?= lp/backend_settings.tcl

# The base's stages, with the scripts and settings of lp/ where it has its own. The
# pins come from a copy of the release 1.1 DEF, so that this make has no rule that
# could rebuild that revision from the derivative's database.
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) RTL="$(LP_RTL)" PNR_THREADS=$(LP_THREADS) \
    FLOW_STAGE_DIR=$(LP_STAGE_DIR) FLOW_SETTINGS=$(LP_SETTINGS) FLOW_BACKEND_SETTINGS=$(LP_BACKEND_SETTINGS) \
    PIN_SOURCE_DEF=$(LP_DIR)/pin_source.def PIN_TABLE= LP_SUBMAKE=1

# The rules below belong to the calling make alone. In the make of the stages,
# FLOW_DIR is the derivative's, so the rule for the pin source would reach the
# release 1.1 revision's rules with the derivative's database as their base.
ifndef LP_SUBMAKE

.PHONY: lp-rtl lp-synth lp-place lp-cts lp-route lp-final lp-proof lp-gate-proof lp-bench lp-signoff lp-power-table

lp-rtl: $(LP_SRC)/patched

# A copy of its own: the threshold patch and the release 1.1 ID patch, then the
# derivative's ID and its power changes. The reference stops before the power
# changes, so that a proof can hold the derivative to it.
$(LP_SRC)/patched: $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_ID_PATCH) $(LP_PATCH) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*/*.hex tests/unit/*/*)
	rm -rf $(LP_SRC) $(LP_REFERENCE)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_TREES) $(LP_SRC)/
	rm -rf $(LP_SRC)/model/__pycache__
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_ID_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_ID_PATCH)
	cp -r $(LP_SRC) $(LP_REFERENCE)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH)
	python3 $(LP_SRC)/model/gen_cases.py > $(LP_DIR)/cases.log
	python3 $(LP_SRC)/model/gen_cases.py --check >> $(LP_DIR)/cases.log
	touch $@

$(LP_RTL): $(LP_SRC)/patched

# Copied whenever its content differs, because make can miss the start's
# DEF being written again in the same run
$(LP_DIR)/pin_source.def: $(LP_PIN_SOURCE) FORCE
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

lp-synth: $(LP_SRC)/patched
	$(LP_MAKE) synth

lp-place: $(LP_SRC)/patched $(LP_DIR)/pin_source.def
	$(LP_MAKE) place

lp-cts: $(LP_SRC)/patched $(LP_DIR)/pin_source.def
	$(LP_MAKE) cts

lp-route: $(LP_SRC)/patched $(LP_DIR)/pin_source.def
	$(LP_MAKE) route

lp-final: $(LP_SRC)/patched $(LP_DIR)/pin_source.def
	$(LP_MAKE) final $(LP_DIR)/final_slow.spef

# Proof of the final netlist against the derivative's RTL, with the hints of its own synthesis
lp-proof: lp-final
	FLOW_DIR=$(LP_DIR) SYNTH_DIR=$(LP_DIR)/synth SYNTH_RTL="$(LP_RTL)" $(EQUIVALENCE) $(LP_DIR)/final.v

# Proof that the new clock gates change nothing: the derivative's synthesized
# netlist against the RTL without its power changes
lp-gate-proof: lp-synth
	FLOW_DIR=$(LP_DIR)/gate_proof SYNTH_DIR=$(LP_DIR)/synth SYNTH_RTL="$(addprefix $(LP_REFERENCE)/,$(RTL))" \
	    $(EQUIVALENCE) $(LP_DIR)/synth.v

# The locked testbench on the derivative's RTL, with its gate assertions on
lp-bench: lp-rtl
	signoff run signoff/ici_lp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lp_bench

# Whole sign-off of the derivative, held to its row of runs/signoff.csv since release 2.0
LP_SIGNOFF_RECORD ?=

lp-signoff: $(call unless_built,lp-final)
	signoff run signoff/ici_lp.toml --out $(LP_DIR)/signoff $(LP_SIGNOFF_RECORD)

# Own checks. These read what make lp-final left and build nothing. The spare
# flops sit in the chains, so the chains are traced from the final netlist, and
# every scan flop must be in one.
.PHONY: lp-scan-shift lp-check-floorplan lp-clock-tree lp-checks

lp-scan-shift:
	python3 scripts/scan_shift/run.py --netlist $(LP_DIR)/final.v --build $(CHECKS_DIR)/lp_scan_shift \
	    --simulator "$(CHECK_GATE_SIMULATION)"

# Floorplan and scan settings on the placed DEF, the routed outline and layers on the final DEF
lp-check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	FLOW_DIR=$(LP_DIR) FLOW_SETTINGS=$(LP_SETTINGS) $(LAYOUT) scripts/check_floorplan.tcl > $(CHECKS_DIR)/lp_check_floorplan_placed.log 2>&1 || status=1; \
	grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/lp_check_floorplan_placed.log; \
	FLOW_DIR=$(LP_DIR) FLOW_SETTINGS=$(LP_SETTINGS) CHECK_DEF=$(LP_DIR)/final.def CHECK_ROUTED=1 $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/lp_check_floorplan.log 2>&1 || status=1; \
	grep -E '^(check|FAIL|PASS)' $(CHECKS_DIR)/lp_check_floorplan.log; exit $$status

# Insertion delay, skew and tree cells of the derivative against release 1.1, one session a corner
LP_CLOCK_TREE_DIRS ?= $(ECO_ID_DIR) $(LP_DIR)

lp-clock-tree:
	@status=0; for dir in $(LP_CLOCK_TREE_DIRS); do for corner in slow fast; do \
	    FLOW_DIR=$$dir TREE_CORNER=$$corner $(LAYOUT) flow/report_clock_tree.tcl > $$dir/logs/report_clock_tree_$$corner.log 2>&1 || \
	        { tail -5 $$dir/logs/report_clock_tree_$$corner.log; status=1; }; \
	    echo "== $$dir, $$corner"; cat $$dir/reports/clock_tree_$$corner.txt || status=1; \
	done; done; exit $$status

# Power by class, unit and gate of the derivative's whole run
lp-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(LP_DIR)/signoff POWER_NETLIST=$(LP_DIR)/final.v

# Worst paths, cell accounting and hold cells of the derivative's layout
lp-reports: $(LP_SRC)/patched $(LP_DIR)/pin_source.def
	$(LP_MAKE) reports

# Hand-off views of the fourth revision
LP_HANDOFF_DIR := $(LP_DIR)/handoff

$(eval $(call handoff_rules,$(LP_DIR),$(LP_HANDOFF_DIR),$(LP_DIR)/stamps))

handoff: $(call handoff_views,$(LP_HANDOFF_DIR))

endif
