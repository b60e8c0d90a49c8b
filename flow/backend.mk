# Layout flow from the clock tree to GDS and the hand-off views

HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow fast
BACKEND_SETTINGS := flow/backend_settings.tcl flow/settings.tcl $(SDC_FILES) tools/tools.mk

.PHONY: cts route final gds handoff slack

cts: $(FLOW_DIR)/repair_timing.odb
route: $(FLOW_DIR)/detail_route.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
gds: $(FLOW_DIR)/final.gds
handoff: $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .gds _pins.txt _func.sdc _shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

# Stages on the database, each from the one before
BACKEND_STAGES := cts repair_timing global_route detail_route fill eco_fix
input_cts := $(FLOW_DIR)/detail_place.odb
input_repair_timing := $(FLOW_DIR)/cts.odb
input_global_route := $(FLOW_DIR)/repair_timing.odb
input_detail_route := $(FLOW_DIR)/global_route.odb
input_fill := $(FLOW_DIR)/detail_route.odb
input_eco_fix := $(FLOW_DIR)/fill.odb $(FLOW_DIR)/fill_slow.spef $(FLOW_DIR)/fill_fast.spef

$(addprefix $(STAMPS)/,$(addsuffix .hash,$(BACKEND_STAGES))): $(STAMPS)/%.hash: flow/%.tcl $(BACKEND_SETTINGS) $$(input_$$*) FORCE
	$(update_stamp)

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(BACKEND_STAGES))): $(FLOW_DIR)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)

# Parasitics of the filled route, which the ECO stage times against
$(STAMPS)/extract_fill.hash: flow/extract.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/fill.odb FORCE
	$(update_stamp)

$(FLOW_DIR)/fill_slow.spef: $(STAMPS)/extract_fill.hash
	EXTRACT_STAGE=fill $(LAYOUT) flow/extract.tcl > $(LOGS)/extract_fill.log 2>&1 || (tail -20 $(LOGS)/extract_fill.log; exit 1)

$(FLOW_DIR)/fill_fast.spef: $(FLOW_DIR)/fill_slow.spef

# Final database, DEF, netlist, pin order and SPEF
FINAL_VIEWS := $(addprefix $(FLOW_DIR)/final,.def .v _pins.txt _slow.spef _fast.spef)

$(STAMPS)/finish.hash: flow/finish.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/eco_fix.odb FORCE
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

# Hand-off: one session a corner for the timing models, copies for the rest
$(STAMPS)/handoff_%.hash: flow/handoff.tcl $(BACKEND_SETTINGS) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_%.spef FORCE
	$(update_stamp)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(STAMPS)/handoff_$(corner).hash)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMPS)/handoff_%.hash
	HANDOFF_CORNER=$* $(LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_$*.log; exit 1)

$(addprefix $(HANDOFF_DIR)/$(TOP),.lef _func.sdc _shift.sdc): $(HANDOFF_DIR)/$(TOP)_slow.lib

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_pins.txt: $(FLOW_DIR)/final_pins.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Setup, hold and electrical limits on the final layout, between full sign-off runs
slack: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(FLOW_DIR)/signoff_slack
