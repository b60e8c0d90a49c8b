# Unit tests of the control units: register handshake, memory test, cells
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/control
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
CELLS := $(KIT)/sg13g2_stdcell/verilog
JOBS := 2
SEEDS := 1 2 3 4 5 6 7 8
RANDOM_SEEDS := 11 12 13 14

VERILATOR := verilator --binary --timing -j $(JOBS) -Wall -Wno-fatal -Wno-DECLFILENAME \
	-Wno-UNUSEDSIGNAL -Wno-UNDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-INITIALDLY \
	-Wno-MULTIDRIVEN -Wno-BLKSEQ -Wno-PINCONNECTEMPTY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	-Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-VARHIDDEN -Wno-PROCASSINIT -Wno-ZERODLY

HANDSHAKE_RTL := $(RTL)/ici_sync.v $(RTL)/ici_reset_sync.v $(RTL)/ici_registers.v $(RTL)/ici_control.v
MBIST_RTL := $(RTL)/ici_mbist.v $(RTL)/ici_mbist_march.v
MACROS := $(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
STAND_INS := buffer_stand_in.sv work_stand_in.sv twiddle_stand_in.sv

.PHONY: all lint pins handshake handshake-random mbist cells
all: lint pins handshake handshake-random mbist cells

lint:
	verilator --lint-only -Wall $(RTL)/ici_sync.v $(RTL)/ici_reset_sync.v $(RTL)/ici_registers.v --top-module ici_registers
	verilator --lint-only -Wall $(RTL)/ici_sync.v $(RTL)/ici_control.v --top-module ici_control
	verilator --lint-only -Wall $(MBIST_RTL) --top-module ici_mbist
	verilator --lint-only -Wall $(RTL)/ici_reset_sync.v --top-module ici_reset_sync
	verilator --lint-only -Wall $(RTL)/ici_sync.v --top-module ici_sync
	verilator --lint-only -Wall -Wno-SPECIFYIGN kit_models.vlt $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
		$(RTL)/ici_clock_gate.v --top-module ici_clock_gate

$(BUILD)/handshake/Vtb_handshake: tb_handshake.sv $(HANDSHAKE_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --Mdir $(BUILD)/handshake --top-module tb_handshake tb_handshake.sv $(HANDSHAKE_RTL)

# Every flop starts from a random value in these builds.
$(BUILD)/handshake_random/Vtb_handshake: tb_handshake.sv $(HANDSHAKE_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --x-initial unique --x-assign unique --Mdir $(BUILD)/handshake_random \
		--top-module tb_handshake tb_handshake.sv $(HANDSHAKE_RTL)

handshake: $(BUILD)/handshake/Vtb_handshake
	@for seed in $(SEEDS); do \
		$< +seed=$$seed +verilator+seed+$$seed > $(BUILD)/handshake_$$seed.log 2>&1; \
		grep -E 'UNIT (PASS|FAIL)|ERROR' $(BUILD)/handshake_$$seed.log | head -5; \
		grep -q 'UNIT PASS' $(BUILD)/handshake_$$seed.log || exit 1; \
	done

handshake-random: $(BUILD)/handshake_random/Vtb_handshake
	@for seed in $(RANDOM_SEEDS); do \
		$< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/handshake_random_$$seed.log 2>&1; \
		grep -E 'UNIT (PASS|FAIL)|ERROR' $(BUILD)/handshake_random_$$seed.log | head -5; \
		grep -q 'UNIT PASS' $(BUILD)/handshake_random_$$seed.log || exit 1; \
	done

$(BUILD)/mbist/Vtb_mbist: tb_mbist.sv $(STAND_INS) $(MBIST_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/mbist --top-module tb_mbist tb_mbist.sv $(STAND_INS) \
		$(MBIST_RTL) $(MACROS)

mbist: $(BUILD)/mbist/Vtb_mbist
	@$< > $(BUILD)/mbist.log 2>&1; grep -E 'UNIT (PASS|FAIL)|ERROR|run ' $(BUILD)/mbist.log | head -40; \
		grep -q 'UNIT PASS' $(BUILD)/mbist.log

$(BUILD)/cells/Vtb_cells: tb_cells.sv
	@mkdir -p $(dir $@)
	$(VERILATOR) --Mdir $(BUILD)/cells --top-module tb_cells tb_cells.sv $(RTL)/ici_sync.v \
		$(RTL)/ici_reset_sync.v $(RTL)/ici_clock_gate.v $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

cells: $(BUILD)/cells/Vtb_cells
	@$< > $(BUILD)/cells.log 2>&1; grep -E 'UNIT (PASS|FAIL)|ERROR' $(BUILD)/cells.log | head -20; \
		grep -q 'UNIT PASS' $(BUILD)/cells.log

# Every memory-test output comes straight from a flop
pins:
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -p "read_slang $(MBIST_RTL) --top ici_mbist; proc; flatten; opt_clean; write_json $(BUILD)/mbist.json"
	python3 outputs_from_flops.py $(BUILD)/mbist.json ici_mbist
