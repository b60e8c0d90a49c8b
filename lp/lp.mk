# Low-power derivative: the release 1.1 function with its own ID, laid out again from synthesis

LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH ?= lp/lp.patch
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
    PIN_SOURCE_DEF=$(LP_DIR)/pin_source.def

.PHONY: lp-rtl lp-synth lp-place lp-cts lp-route lp-final lp-proof lp-signoff lp-power-table

lp-rtl: $(LP_SRC)/patched

# A copy of its own: the threshold patch, the ID patch, then the derivative's patch
$(LP_SRC)/patched: $(ECO_PATCH) $(ECO_ID_PATCH) $(LP_PATCH) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*/*.hex tests/unit/*/*)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_TREES) $(LP_SRC)/
	rm -rf $(LP_SRC)/model/__pycache__
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_ID_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH)
	python3 $(LP_SRC)/model/gen_cases.py > $(LP_DIR)/cases.log
	python3 $(LP_SRC)/model/gen_cases.py --check >> $(LP_DIR)/cases.log
	touch $@

$(LP_RTL): $(LP_SRC)/patched

$(LP_DIR)/pin_source.def: $(LP_PIN_SOURCE)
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
