# Layout flow from the clock tree to GDS and the hand-off views

HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
BACKEND_SETTINGS := flow/backend_settings.tcl flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_BACKEND_SETTINGS) $(SDC_FILES) tools/tools.mk
handoff_views = $(addprefix $(1)/$(TOP),.lef .v .gds _pins.txt) $(foreach mode,$(HANDOFF_MODES),$(1)/$(TOP)_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef)

.PHONY: cts route final gds handoff slack

cts: $(FLOW_DIR)/repair_timing.odb
route: $(FLOW_DIR)/detail_route.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
gds: $(FLOW_DIR)/final.gds
handoff: $(call handoff_views,$(HANDOFF_DIR))

# Stages on the database, each from the one before
BACKEND_STAGES := cts repair_timing global_route detail_route fill eco_fix
input_cts := $(FLOW_DIR)/detail_place.odb
input_repair_timing := $(FLOW_DIR)/cts.odb
input_global_route := $(FLOW_DIR)/repair_timing.odb
input_detail_route := $(FLOW_DIR)/global_route.odb
input_fill := $(FLOW_DIR)/detail_route.odb
input_eco_fix := $(FLOW_DIR)/fill.odb $(FLOW_DIR)/fill_slow.spef $(FLOW_DIR)/fill_fast.spef

$(addprefix $(STAMPS)/,$(addsuffix .hash,$(BACKEND_STAGES))): $(STAMPS)/%.hash: $$(call stage_script,$$*) $(BACKEND_SETTINGS) $$(input_$$*) FORCE
	$(update_stamp)

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(BACKEND_STAGES))): $(FLOW_DIR)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) $(call stage_script,$*) > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)

# Parasitics of the filled route, which the ECO stage times against
$(STAMPS)/extract_fill.hash: flow/extract.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/fill.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/fill_slow.spef: $(STAMPS)/extract_fill.hash
	EXTRACT_STAGE=fill $(LAYOUT) flow/extract.tcl > $(LOGS)/extract_fill.log 2>&1 || (tail -20 $(LOGS)/extract_fill.log; exit 1)

$(FLOW_DIR)/fill_fast.spef: $(FLOW_DIR)/fill_slow.spef

# Final database, DEF, netlist, pin order and SPEF
FINAL_VIEWS := $(addprefix $(FLOW_DIR)/final,.def .v _pins.txt _slow.spef _fast.spef)

$(STAMPS)/finish.hash: flow/finish.tcl flow/pin_order.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/eco_fix.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/final.odb: $(STAMPS)/finish.hash
	$(LAYOUT) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

$(FINAL_VIEWS): $(FLOW_DIR)/final.odb

# GDS by merging the cells' layouts into the final DEF
$(STAMPS)/gds.hash: flow/gds_merge.py tools/tools.mk $(FLOW_DIR)/final.def FORCE
	$(update_stamp)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.hash
	$(GDS_MERGE) flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ > $(LOGS)/gds_merge.log 2>&1 || \
	    (tail -20 $(LOGS)/gds_merge.log; exit 1)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ $(PICTURE) flow/layout_image.tcl > $(LOGS)/final_image.log 2>&1

# Hand-off views of one revision, from its build folder (1) into its views folder (2), with its
# stamps in (3). One layout session a corner writes the timing model, and the slow one also writes
# the abstract and the constraints. The other views are copies.
define handoff_rules
$(3)/handoff_%.hash: flow/handoff.tcl $(BACKEND_SETTINGS) $(1)/final.odb $(1)/final_%.spef FORCE
	@mkdir -p $$(@D)
	$$(update_stamp)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(3)/handoff_$(corner).hash)

$(2)/$(TOP)_%.lib: $(3)/handoff_%.hash
	@mkdir -p $(1)/logs
	FLOW_DIR=$(1) HANDOFF_DIR=$(2) HANDOFF_CORNER=$$* $$(LAYOUT) flow/handoff.tcl > $(1)/logs/handoff_$$*.log 2>&1 || \
	    (tail -20 $(1)/logs/handoff_$$*.log; exit 1)

$(2)/$(TOP).lef $(foreach mode,$(HANDOFF_MODES),$(2)/$(TOP)_$(mode).sdc): $(2)/$(TOP)_slow.lib

$(2)/$(TOP).v: $(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP)_pins.txt: $(1)/final_pins.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP)_%.spef: $(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_rules,$(FLOW_DIR),$(HANDOFF_DIR),$(STAMPS)))

# Setup, hold and electrical limits on the final layout, between full sign-off runs
slack: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(FLOW_DIR)/signoff_slack

# Worst paths of the final layout, one session a corner, and the cells from synthesis to layout
.PHONY: paths cell-accounting reports runs-picture
paths: $(REPORTS)/paths_slow.txt $(REPORTS)/paths_fast.txt
reports: paths cell-accounting

$(REPORTS)/paths_%.txt: flow/report_paths.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_%.spef
	PATHS_CORNER=$* $(LAYOUT) flow/report_paths.tcl > $(LOGS)/report_paths_$*.log 2>&1 || (tail -20 $(LOGS)/report_paths_$*.log; exit 1)

cell-accounting: $(FLOW_DIR)/final.def
	python3 scripts/cell_accounting.py --flow-dir $(FLOW_DIR) --rst $(REPORTS)/cell_accounting.rst --csv $(REPORTS)/cell_accounting.csv

# Hold cells of the timing repair, and those in the macros' pin bands
reports: $(REPORTS)/hold_cells.txt

$(REPORTS)/hold_cells.txt: flow/report_hold_cells.tcl flow/settings.tcl $(FLOW_DIR)/repair_timing.odb
	$(LAYOUT) flow/report_hold_cells.tcl > $(LOGS)/report_hold_cells.log 2>&1 || (tail -20 $(LOGS)/report_hold_cells.log; exit 1)

# The README's picture: the final layout at 900 pixels wide
runs-picture: $(FLOW_DIR)/final.png
	convert $< -resize 900x runs/layout.png
