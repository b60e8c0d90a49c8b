# Ottrelite-ICI build, checks and layout flow

FLOW_DIR ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))
SDC := constraints/ici_func.sdc
SDC_FILES := constraints/ici_func.sdc constraints/ici_shift.sdc constraints/ici_common.sdc
STAMPS := $(FLOW_DIR)/stamps
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
SIGNOFF_CONFIG ?= signoff/ici.toml

# A derivative's build can replace stage scripts from its own folder, add settings
# on top of the base's and take its pins from another layout's DEF
FLOW_STAGE_DIR ?=
FLOW_SETTINGS ?=
FLOW_BACKEND_SETTINGS ?=
PIN_SOURCE_DEF ?=
export FLOW_SETTINGS FLOW_BACKEND_SETTINGS PIN_SOURCE_DEF

# The base keeps the signal pins of release 1.0, which chip integration has
# fixed (written by scripts/pin_table.py from that release's final DEF)
PIN_TABLE ?= flow/pins_release_1_0.txt
export PIN_TABLE
# FLOW_STAGE_DIR and FLOW_SETTINGS may each name several, the first stage script found serving.
stage_script = $(firstword $(wildcard $(addsuffix /$(1).tcl,$(FLOW_STAGE_DIR))) flow/$(1).tcl)

export FLOW_DIR
export TOP := ici
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_RTL := $(RTL)
export SYNTH_SDC := $(SDC)
export SYNTH_NETLIST := $(FLOW_DIR)/synth.v

# Whole runs that go side by side take the layouts as built (LAYOUTS_BUILT=1), so that no
# two makes bring the same stage up to date at once
unless_built = $(if $(LAYOUTS_BUILT),,$(1))

include tools/tools.mk
include scripts/checks.mk

.PHONY: synth floorplan place ci-flow ci-checks equivalence early check-eq-port check-eq-port-final check-grid-frozen check-floorplan image FORCE
.PHONY: ci bench mutants coverage cases-check unit signoff signoff-run path-excerpts
.SECONDEXPANSION:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/power.odb
place: $(FLOW_DIR)/detail_place.odb $(REPORTS)/place_wns.txt $(FLOW_DIR)/detail_place.png
ci-flow: $(FLOW_DIR)/scan_stitch.odb ci-checks
image: $(FLOW_DIR)/detail_place.png

# Stamps hold a hash of the inputs' content and are rewritten only when it changes,
# so a stage runs again after an edit, not after a touch.
define update_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth.hash: $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	$(update_stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR) $(REPORTS) $(LOGS)
	$(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

# Layout stages, each from the database before it
STAGES := floorplan macros pins power scan_swap global_place scan_stitch spares detail_place
input_floorplan := $(SYNTH_NETLIST)
input_macros := $(FLOW_DIR)/floorplan.odb
input_pins := $(FLOW_DIR)/macros.odb $(PIN_SOURCE_DEF) $(PIN_TABLE)
input_power := $(FLOW_DIR)/pins.odb $(if $(PIN_SOURCE_DEF),$(REPORTS)/pins_check.txt)
input_scan_swap := $(FLOW_DIR)/power.odb
input_global_place := $(FLOW_DIR)/scan_swap.odb
input_scan_stitch := $(FLOW_DIR)/global_place.odb
input_spares := $(FLOW_DIR)/scan_stitch.odb
input_detail_place := $(FLOW_DIR)/spares.odb

$(addprefix $(STAMPS)/,$(addsuffix .hash,$(STAGES))): $(STAMPS)/%.hash: $$(call stage_script,$$*) flow/settings.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/tools.mk $$(input_$$*) FORCE
	$(update_stamp)

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))): $(FLOW_DIR)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) $(call stage_script,$*) > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)

# Pins and macros taken from another layout must stand as there before the grid is built on them
$(REPORTS)/pins_check.txt: $(FLOW_DIR)/pins.odb scripts/check_pins.py $(PIN_SOURCE_DEF)
	python3 scripts/check_pins.py --macros 'RM_IHPSG13_.*' $(PIN_SOURCE_DEF) $(FLOW_DIR)/pins.def > $@.new || (cat $@.new; rm $@.new; exit 1)
	mv $@.new $@

$(FLOW_DIR)/scan_stitch.v $(FLOW_DIR)/detail_place.def $(FLOW_DIR)/detail_place.v: $(FLOW_DIR)/$$(basename $$(@F)).odb

$(STAMPS)/report_place.hash: flow/report_place.tcl flow/settings.tcl $(SDC_FILES) $(FLOW_DIR)/detail_place.odb FORCE
	$(update_stamp)

$(REPORTS)/place_wns.txt: $(STAMPS)/report_place.hash
	$(LAYOUT) flow/report_place.tcl > $(LOGS)/report_place.log 2>&1 || (tail -20 $(LOGS)/report_place.log; exit 1)

$(FLOW_DIR)/detail_place.png: $(FLOW_DIR)/detail_place.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ $(PICTURE) flow/layout_image.tcl > $(LOGS)/image.log 2>&1

# Checks of the CI flow on the stitched global placement
ci-checks: $(FLOW_DIR)/scan_stitch.odb
	@status=0; for mode in func shift; do \
	    CHECK_MODE=$$mode $(LAYOUT) flow/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1 || status=1; \
	    grep -E '^(ci check|FAIL|PASS)' $(LOGS)/ci_checks_$$mode.log; \
	done; exit $$status

equivalence: $(FLOW_DIR)/scan_stitch.v $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(FLOW_DIR)/scan_stitch.v

early: $(FLOW_DIR)/detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def

# Requirement 4 on a netlist: equalizer inputs straight into flops, eq_ready from a flop
EQ_PORT_NETLISTS ?= $(FLOW_DIR)/detail_place.v

check-eq-port: $(EQ_PORT_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for netlist in $^; do \
	    log=$(CHECKS_DIR)/eq_port_$$(echo $$netlist | tr / _).log; \
	    python3 scripts/check_eq_port.py $$netlist > $$log 2>&1 || status=1; \
	    echo "$$netlist: $$(tail -1 $$log)"; \
	done; exit $$status

# Every later revision must leave each supply net's special wiring as the base has it
GRID_BASE_DEF ?= $(FLOW_DIR)/final.def
GRID_FROZEN_DIRS ?= $(ECO_DIR) $(ECO_ID_DIR) $(LP_DIR)

check-grid-frozen: $$(GRID_BASE_DEF) $$(addsuffix /final.def,$$(GRID_FROZEN_DIRS))
	@status=0; for def in $(addsuffix /final.def,$(GRID_FROZEN_DIRS)); do \
	    echo "== $$def against $(GRID_BASE_DEF)"; python3 scripts/check_grid_frozen.py $(GRID_BASE_DEF) $$def || status=1; \
	done; exit $$status

# The final netlist of every revision, for make signoff
EQ_PORT_FINAL_DIRS ?= $(FLOW_DIR) $(ECO_DIR) $(ECO_ID_DIR) $(LP_DIR) $(COMPACT_DIR) $(FAST_DIR) $(FAST_ECO_DIR)

check-eq-port-final:
	$(MAKE) --no-print-directory check-eq-port EQ_PORT_NETLISTS="$(addsuffix /final.v,$(EQ_PORT_FINAL_DIRS))"

check-floorplan: $(FLOW_DIR)/detail_place.def
	$(LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(check|FAIL|PASS)' $(LOGS)/check_floorplan.log; exit $$status

# Function checks of the sign-off command, each in its own folder
SIGNOFF_OUT := build/signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Generated test cases must equal their generator's output
cases-check:
	python3 model/gen_cases.py --check

# Unit benches of the RTL
unit:
	sh tests/unit/transform/run.sh
	sh tests/unit/derivative/run.sh
	sh tests/unit/subtract/run.sh
	sh tests/unit/output/run.sh
	sh tests/unit/output_fifo/run.sh
	sh tests/unit/eq_in/run.sh
	$(MAKE) -C tests/unit/control all

# Whole sign-off from the sources: layout to GDS, the sign-off command, then
# the project's own checks of what the command does not measure
SIGNOFF_STEPS ?= layouts signoff-run+eco-signoff eco-id-signoff+lp-signoff compact-signoff+fast-signoff fast-eco-signoff \
    check-floorplan scan-shift four-state check-iteration check-topmetal2 \
    eco-proof eco-check-floorplan eco-scan-shift eco-four-state eco-check-iteration eco-check-topmetal2 \
    eco-id-proof eco-id-check-floorplan eco-id-scan-shift eco-id-four-state eco-id-check-iteration \
    eco-id-check-topmetal2 eco-id-touched \
    lp-proof lp-gate-proof lp-check-floorplan lp-scan-shift lp-four-state lp-check-iteration lp-check-topmetal2 \
    lp-clock-tree lp-power-table lp-reports \
    compact-proof compact-gate-proof compact-check-floorplan compact-scan-shift compact-four-state \
    compact-check-iteration compact-check-topmetal2 compact-clock-tree compact-power-table compact-reports compact-congestion \
    fast-proof fast-gate-proof fast-check-floorplan fast-check-grid fast-clock-loads fast-scan-shift fast-four-state \
    fast-check-iteration fast-check-topmetal2 fast-clock-tree fast-power-table fast-reports fast-endpoints fast-congestion \
    fast-eco-proof fast-eco-proof-fault fast-eco-gate-proof fast-eco-check-floorplan fast-eco-check-grid fast-eco-clock-loads \
    fast-eco-scan-shift fast-eco-four-state fast-eco-check-iteration fast-eco-check-topmetal2 fast-eco-power-table \
    fast-eco-touched fast-eco-paths fast-eco-spare-table fast-eco-clock-arrival fast-eco-gds-layers fast-eco-gds-layers-fault fast-eco-change-map \
    check-eq-port-final check-grid-frozen check-handoff reports path-excerpts

# A whole run holds up to 9.5 GB and its DRC step about 10 GB more, so at most two go side by side
# on this machine's 47 GB (two and a DRC run of the extra rules took 42 GB). Every revision's layout
# to GDS and parasitics comes first.
.PHONY: layouts
layouts: final eco-final eco-id-final lp-final compact-final fast-final fast-eco-final

signoff: final
	bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

# Worst paths of every whole run: five setup paths of func at the slow corner, the worst hold path of each mode at the fast one
PATH_EXCERPT_RUNS ?= $(SIGNOFF_OUT)/whole $(ECO_DIR)/signoff $(ECO_ID_DIR)/signoff $(LP_DIR)/signoff $(COMPACT_DIR)/signoff \
    $(FAST_DIR)/signoff $(FAST_ECO_DIR)/signoff

path-excerpts:
	@status=0; for run in $(PATH_EXCERPT_RUNS); do \
	    if [ ! -d $$run ]; then echo "path excerpt: FAIL: no run $$run"; status=1; continue; fi; \
	    timing=$$run/timing; out=$$run/paths.txt; : > $$out; \
	    python3 scripts/path_excerpt.py $$timing/func/slow_1p08V_125C/setup.rpt --count 5 --title "setup, func, slow" >> $$out || status=1; \
	    for mode in func shift; do \
	        python3 scripts/path_excerpt.py $$timing/$$mode/fast_1p32V_m40C/hold.rpt --count 1 --title "hold, $$mode, fast" >> $$out || status=1; \
	    done; echo "== $$out"; cat $$out; \
	done; exit $$status

# Power by class, unit and clock gate from a whole or power-only run of the
# sign-off command (POWER_RUN) on the layout whose netlist is POWER_NETLIST
POWER_RUN ?= $(SIGNOFF_OUT)/whole
POWER_NETLIST ?= $(FLOW_DIR)/final.v

.PHONY: power-table

power-table:
	python3 scripts/power_table.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) --report $(POWER_RUN)/report.json \
	    --rst $(POWER_RUN)/power_table.rst --csv $(POWER_RUN)/power_table.csv > /dev/null
	@cat $(POWER_RUN)/power_table.rst

# Every revision is held to its rows of runs/signoff.csv. After a change that
# moves them, SIGNOFF_RECORD=--record renews the base and the release 1.0 ECO
# revision, ECO_ID_SIGNOFF_RECORD the release 1.1 one, LP_SIGNOFF_RECORD the
# low-power derivative, COMPACT_SIGNOFF_RECORD the compact one,
# FAST_SIGNOFF_RECORD the speed grade and FAST_ECO_SIGNOFF_RECORD its metal
# revision. A run that records must not overlap another that reads the file.
SIGNOFF_RECORD ?=
ECO_ID_SIGNOFF_RECORD ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/whole $(SIGNOFF_RECORD)

# Continuous integration: every step runs, and the count of failures decides
# The release 2.0 and 3.0 derivatives' benches and the compact derivative's early run moved to
# make signoff, whose whole runs hold them, to keep CI near 20 minutes; the compact layout is built
# to GDS here all the same, because the speed grade takes its pins from it, and its floorplan check
# reads the placed DEF that this leaves.
CI_STEPS ?= cases-check fast-eco-cases-check unit bench+fast-bench+fast-eco-bench mutants coverage ci-flow equivalence early \
    check-eq-port check-floorplan \
    scan-shift four-state check-iteration lp-gate-proof compact-ci-flow fast-ci-flow compact-check-floorplan-placed \
    fast-early fast-check-floorplan-placed fast-grid-placed

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

FORCE:

# Clock tree to GDS and the hand-off views; included last, after .SECONDEXPANSION
include flow/backend.mk

# Functional ECO on the routed base database
include eco/eco.mk

# Metal-only ECO: the ECO revision with its own ID
include eco/eco_id.mk

# Low-power derivative, laid out again from synthesis
include lp/lp.mk

# Compact derivative, the low-power function in a smaller outline
include compact/compact.mk

# Faster speed grade at 9.114 ns, a drop-in for the compact derivative
include fast/fast.mk

# Metal-only ECO on the speed grade: weak carriers erased
include eco/fast_eco.mk
