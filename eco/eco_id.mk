# Metal-only ECO: the ECO revision with its own ID, on the release 1.0 ECO database

ECO_ID_DIR := build/eco_id
ECO_ID_SRC := $(ECO_ID_DIR)/src
ECO_ID_PATCH := eco/id.patch
ECO_ID_RTL := $(addprefix $(ECO_ID_SRC)/,$(RTL))
ECO_ID_NETLIST := $(ECO_ID_DIR)/synth.v
ECO_ID_LOGS := $(ECO_ID_DIR)/logs
ECO_ID_REPORTS := $(ECO_ID_DIR)/reports
ECO_ID_DESIGN := designs/ici_eco_id.json
ECO_ID_START := $(ECO_DIR)/final.odb

.PHONY: eco-id-rtl eco-id-synth eco-id-layout eco-id-final eco-id-proof eco-id-signoff eco-id-touched

eco-id-rtl: $(ECO_ID_SRC)/patched
eco-id-synth: $(ECO_ID_NETLIST)
eco-id-layout: $(ECO_ID_DIR)/eco.odb
eco-id-final: $(ECO_ID_NETLIST) $(ECO_ID_DIR)/final.def $(ECO_ID_DIR)/final.v $(ECO_ID_DIR)/final.gds $(ECO_ID_DIR)/final_slow.spef

# A copy of its own: the threshold patch, then the ID patch
$(ECO_ID_SRC)/patched: $(ECO_PATCH) $(ECO_ID_PATCH) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*/*.hex)
	rm -rf $(ECO_ID_SRC)
	mkdir -p $(ECO_ID_SRC)
	cp -r $(ECO_TREES) $(ECO_ID_SRC)/
	rm -rf $(ECO_ID_SRC)/model/__pycache__
	patch -d $(ECO_ID_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	patch -d $(ECO_ID_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_ID_PATCH)
	python3 $(ECO_ID_SRC)/model/gen_cases.py > $(ECO_ID_DIR)/cases.log
	python3 $(ECO_ID_SRC)/model/gen_cases.py --check >> $(ECO_ID_DIR)/cases.log
	touch $@

$(ECO_ID_RTL): $(ECO_ID_SRC)/patched

# Synthesis of the RTL with both patches, with the base settings
$(ECO_ID_DIR)/stamps/synth.hash: $(ECO_ID_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	$(eco_stamp)

$(ECO_ID_NETLIST): FLOW_DIR = $(ECO_ID_DIR)
$(ECO_ID_NETLIST): SYNTH_DIR = $(ECO_ID_DIR)/synth
$(ECO_ID_NETLIST): SYNTH_RTL = $(ECO_ID_RTL)
$(ECO_ID_NETLIST): SYNTH_NETLIST = $(ECO_ID_NETLIST)
$(ECO_ID_NETLIST): $(ECO_ID_DIR)/stamps/synth.hash
	@mkdir -p $(ECO_ID_DIR)/synth $(ECO_ID_REPORTS) $(ECO_ID_LOGS)
	$(SYNTHESIS) > $(ECO_ID_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_ID_LOGS)/synth.log; exit 1)

# Layout: connections only, on the final database of the release 1.0 ECO revision,
# which the stage reads and never writes. The stage does not read the netlist of
# this synthesis, which is the reference of the proof and of sign-off, so
# eco-id-final names it.
$(ECO_ID_DIR)/stamps/eco_id_layout.hash: eco/eco_id_layout.tcl $(ECO_ID_START) $(BACKEND_SETTINGS) FORCE
	$(eco_stamp)

$(ECO_ID_DIR)/eco.odb: $(ECO_ID_DIR)/stamps/eco_id_layout.hash
	@mkdir -p $(ECO_ID_LOGS) $(ECO_ID_REPORTS)
	ECO_DIR=$(ECO_ID_DIR) ECO_START_DB=$(ECO_ID_START) $(LAYOUT) eco/eco_id_layout.tcl > $(ECO_ID_LOGS)/eco_id_layout.log 2>&1 || \
	    (tail -20 $(ECO_ID_LOGS)/eco_id_layout.log; exit 1)

# Views, GDS and parasitics, made as the release 1.0 ECO revision's are
$(ECO_ID_DIR)/stamps/eco_finish.hash: $(ECO_ID_DIR)/eco.odb eco/eco_finish.tcl flow/pin_order.tcl $(BACKEND_SETTINGS) FORCE
	$(eco_stamp)

$(ECO_ID_DIR)/final.odb: $(ECO_ID_DIR)/stamps/eco_finish.hash
	ECO_DIR=$(ECO_ID_DIR) $(LAYOUT) eco/eco_finish.tcl > $(ECO_ID_LOGS)/eco_finish.log 2>&1 || (tail -20 $(ECO_ID_LOGS)/eco_finish.log; exit 1)

$(ECO_ID_DIR)/final.def $(ECO_ID_DIR)/final.v $(ECO_ID_DIR)/final_pins.txt: $(ECO_ID_DIR)/final.odb

$(ECO_ID_DIR)/stamps/gds.hash: flow/gds_merge.py tools/tools.mk $(ECO_ID_DIR)/final.def FORCE
	$(eco_stamp)

$(ECO_ID_DIR)/final.gds: $(ECO_ID_DIR)/stamps/gds.hash
	$(GDS_MERGE) flow/gds_merge.py -rd def_file=$(ECO_ID_DIR)/final.def -rd gds_file=$@ > $(ECO_ID_LOGS)/gds_merge.log 2>&1 || \
	    (tail -20 $(ECO_ID_LOGS)/gds_merge.log; exit 1)

$(ECO_ID_DIR)/stamps/extract_final.hash: $(ECO_ID_DIR)/final.odb flow/extract.tcl $(BACKEND_SETTINGS) FORCE
	$(eco_stamp)

$(ECO_ID_DIR)/final_slow.spef: $(ECO_ID_DIR)/stamps/extract_final.hash
	FLOW_DIR=$(ECO_ID_DIR) EXTRACT_STAGE=final $(LAYOUT) flow/extract.tcl > $(ECO_ID_LOGS)/extract_final.log 2>&1 || \
	    (tail -20 $(ECO_ID_LOGS)/extract_final.log; exit 1)

$(ECO_ID_DIR)/final_fast.spef: $(ECO_ID_DIR)/final_slow.spef

# Cells, nets and slack of the touched paths, before (release 1.0 ECO) and after, one session a corner
ECO_ID_TOUCHED := $(foreach when,before after,$(foreach corner,slow fast,$(ECO_ID_REPORTS)/touched_$(when)_$(corner).txt))

eco-id-touched: $(ECO_ID_TOUCHED) $(ECO_ID_REPORTS)/nets_before.txt $(ECO_ID_REPORTS)/nets_after.txt

$(ECO_ID_REPORTS)/nets_before.txt: eco/net_wires.py $(ECO_ID_DIR)/eco.odb $(ECO_DIR)/final.def
	python3 eco/net_wires.py $(ECO_DIR)/final.def $(ECO_ID_REPORTS)/eco_id_changes.txt > $@

$(ECO_ID_REPORTS)/nets_after.txt: eco/net_wires.py $(ECO_ID_DIR)/final.def
	python3 eco/net_wires.py $(ECO_ID_DIR)/final.def $(ECO_ID_REPORTS)/eco_id_changes.txt > $@

$(ECO_ID_REPORTS)/touched_before_%.txt: eco/eco_id_touched.tcl $(ECO_ID_DIR)/eco.odb $(ECO_DIR)/final.odb $(ECO_DIR)/final_%.spef
	TOUCHED_DIR=$(ECO_DIR) TOUCHED_CORNER=$* TOUCHED_LIST=$(ECO_ID_REPORTS)/eco_id_changes.txt TOUCHED_OUT=$@ \
	    $(LAYOUT) eco/eco_id_touched.tcl > $(ECO_ID_LOGS)/touched_before_$*.log 2>&1 || (tail -20 $(ECO_ID_LOGS)/touched_before_$*.log; exit 1)

$(ECO_ID_REPORTS)/touched_after_%.txt: eco/eco_id_touched.tcl $(ECO_ID_DIR)/final.odb $(ECO_ID_DIR)/final_%.spef
	TOUCHED_DIR=$(ECO_ID_DIR) TOUCHED_CORNER=$* TOUCHED_LIST=$(ECO_ID_REPORTS)/eco_id_changes.txt TOUCHED_OUT=$@ \
	    $(LAYOUT) eco/eco_id_touched.tcl > $(ECO_ID_LOGS)/touched_after_$*.log 2>&1 || (tail -20 $(ECO_ID_LOGS)/touched_after_$*.log; exit 1)

# Hand-off views of the third revision
ECO_ID_HANDOFF_DIR := $(ECO_ID_DIR)/handoff

$(eval $(call handoff_rules,$(ECO_ID_DIR),$(ECO_ID_HANDOFF_DIR),$(ECO_ID_DIR)/stamps))

handoff: $(call handoff_views,$(ECO_ID_HANDOFF_DIR))

# Proof of the final netlist against the RTL with both patches
eco-id-proof: $(ECO_ID_DIR)/final.v $(ECO_ID_SRC)/patched
	FLOW_DIR=$(ECO_ID_DIR) SYNTH_RTL="$(ECO_ID_RTL)" $(EQUIVALENCE) $(ECO_ID_DIR)/final.v

# Whole sign-off of the third revision
eco-id-signoff: $(call unless_built,eco-id-final)
	signoff run signoff/ici_eco_id.toml --out $(ECO_ID_DIR)/signoff $(ECO_ID_SIGNOFF_RECORD)
