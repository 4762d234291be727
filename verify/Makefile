ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HERE := $(ROOT)/verify
CASES := $(ROOT)/tests/cases
BUILD := $(ROOT)/build/own
BAD := $(BUILD)/bad
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

OPENROAD := openroad -threads 4 -no_init -exit
IVERILOG := iverilog -g2012

# the database under test, relative to the repository root: the routed one once it exists
DB ?= $(if $(wildcard $(ROOT)/build/flow/final.odb),build/flow/final.odb,build/flow/8_dpl.odb)
CHAINS ?= build/flow/7_gpl.chains
from_root = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
DATABASE := $(call from_root,$(DB))
NAME := $(basename $(notdir $(DB)))
RUN := $(BUILD)/$(NAME)
NETLIST := $(BUILD)/$(NAME).v
SPEF := $(RUN)/typical.spef
CHAIN_LENGTHS := $(shell awk '{ printf "+length%d=%d ", $$1, $$3 }' $(call from_root,$(CHAINS)) 2> /dev/null)

# Netlist and extraction are remade when the database changes its path, time or size. Databases of one name from
# two places share these files, and a time stamp alone would keep the older one's netlist.
DATABASE_ID := $(RUN)/database.id
$(shell mkdir -p $(RUN) && echo '$(DATABASE) $(shell stat -c '%Y %s' $(DATABASE) 2> /dev/null)' | \
  cmp -s - $(DATABASE_ID) || echo '$(DATABASE) $(shell stat -c '%Y %s' $(DATABASE) 2> /dev/null)' > $(DATABASE_ID))

MODELS := $(BUILD)/models/sg13g2_stdcell.v
CELLS := $(MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_CORE)

WORKLOADS := full quarter idle
WORKLOAD_full := +valid_every=1
WORKLOAD_quarter := +valid_every=4
WORKLOAD_idle := +valid_every=0

.PHONY: all bad scan reset gating mbist mbist-reset utilization power macro-enable chains
.PHONY: scan-bad reset-bad gating-bad mbist-bad utilization-bad power-bad macro-enable-bad chains-bad
all: scan reset gating mbist mbist-reset utilization power macro-enable chains
bad: scan-bad reset-bad gating-bad mbist-bad utilization-bad power-bad macro-enable-bad chains-bad

$(NETLIST): $(DATABASE) $(DATABASE_ID) $(HERE)/netlist.tcl
	mkdir -p $(BUILD)
	cd $(ROOT) && DB=$(DATABASE) NETLIST=$@ $(OPENROAD) $(HERE)/netlist.tcl > $(BUILD)/$(NAME).netlist.log

# The kit's flop and latch outputs get a delay of 100 ps. With none, a flop behind a longer branch of the clock
# tree takes the new value of the flop ahead of it in the same time step, and scan shift loses bits.
$(MODELS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@

$(SPEF): $(DATABASE) $(DATABASE_ID) $(HERE)/extract.tcl
	mkdir -p $(@D)
	cd $(ROOT) && DB=$(DATABASE) SPEF=$@ $(OPENROAD) $(HERE)/extract.tcl > $(RUN)/extract.log

# checks, each on a netlist ($(1)) with its logs in a folder ($(2)); a run passes when its last line is PASS
passed = tail -n 1 $(1) | grep -qx PASS
compile = { $(IVERILOG) -o $(1) $(2) 2> $(1).log || { cat $(1).log; exit 1; }; }

scan_check = mkdir -p $(2) && \
  $(call compile,$(2)/scan_shift.vvp,-DFUNCTIONAL -s scan_shift_tb $(HERE)/scan_shift_tb.sv $(1) $(CELLS) $(SRAM)) && \
  vvp -n $(2)/scan_shift.vvp $(CHAIN_LENGTHS) +scan_flops=$$(grep -cE '^ sg13g2_sdf' $(1)) | tee $(2)/scan_shift.log && \
  $(call passed,$(2)/scan_shift.log)

reset_check = mkdir -p $(2) && \
  $(call compile,$(2)/reset.vvp,-DFUNCTIONAL -s reset_tb $(HERE)/reset_tb.sv $(1) $(CELLS) $(SRAM)) && \
  vvp -n $(2)/reset.vvp | tee $(2)/reset.log && \
  $(call passed,$(2)/reset.log)

gating_check = mkdir -p $(2) && cd $(ROOT) && NETLIST=$(1) $(OPENROAD) $(HERE)/clock_gating.tcl | tee $(2)/clock_gating.log && \
  $(call passed,$(2)/clock_gating.log)

# $(3) is the memory model and $(4) the run's options
mbist_check = mkdir -p $(2) && \
  $(call compile,$(2)/mbist.vvp,-DFUNCTIONAL -s mbist_tb $(HERE)/mbist_tb.sv $(1) $(CELLS) $(3)) && \
  vvp -n $(2)/mbist.vvp $(4) | tee $(2)/mbist.log && \
  $(call passed,$(2)/mbist.log)

# $(1) is a database here
utilization_check = mkdir -p $(2) && cd $(ROOT) && DB=$(1) $(OPENROAD) $(HERE)/utilization.tcl | tee $(2)/utilization.log && \
  $(call passed,$(2)/utilization.log)

# $(1) holds the three runs
power_check = cd $(ROOT) && DB=$(DATABASE) SPEF=$(SPEF) POWER_DIR=$(1) $(OPENROAD) $(HERE)/power.tcl | tee $(1)/power.log && \
  $(call passed,$(1)/power.log)

# $(1) holds the full-rate and quarter-rate runs
macro_enable_check = cd $(ROOT) && POWER_DIR=$(1) $(OPENROAD) $(HERE)/macro_enable.tcl | tee $(1)/macro_enable.log && \
  $(call passed,$(1)/macro_enable.log)

chains_check = mkdir -p $(2) && cd $(ROOT) && NETLIST=$(1) DB=$(DATABASE) CHAINS=$(call from_root,$(CHAINS)) \
  LIST=$(2)/scan_chains.rst $(OPENROAD) $(HERE)/scan_chains.tcl | tee $(2)/scan_chains.log && \
  $(call passed,$(2)/scan_chains.log)

# power runs of the netlist $(1) into the folder $(2), one thread each, for the workloads $(3); the VCDs are
# kept there if $(4) is not empty
power_runs = mkdir -p $(2) && \
  $(call compile,$(2)/power.vvp,-s power_tb $(HERE)/power_tb.sv $(HERE)/sram_access_count.v $(1) $(CELLS) $(SRAM_CORE)) && \
  $(foreach workload,$(3),{ vvp -n $(2)/power.vvp $(WORKLOAD_$(workload)) \
    +vcd=$(if $(4),$(2)/$(workload).vcd,/dev/null) > $(2)/$(workload).log & };) wait

scan: $(NETLIST) $(MODELS)
	$(call scan_check,$(NETLIST),$(RUN))

reset: $(NETLIST) $(MODELS)
	$(call reset_check,$(NETLIST),$(RUN))

gating: $(NETLIST)
	$(call gating_check,$(NETLIST),$(RUN))

mbist: $(NETLIST) $(MODELS)
	$(call mbist_check,$(NETLIST),$(RUN),$(SRAM))

# line buffer 2 with a stuck bit, whose flag every capture racing rst_pix_n must show while DONE reads 1
mbist-reset: $(NETLIST) $(MODELS)
	$(call mbist_check,$(NETLIST),$(RUN)/stuck_bit,$(CASES)/sram_stuck_bit.v $(SRAM_CORE),'+stuck_macro=g_buffer[2]' +fail_flags=400 +reset_window)

utilization:
	$(call utilization_check,$(DATABASE),$(RUN))

# the three workloads side by side
$(addprefix $(RUN)/power/,$(addsuffix .log,$(WORKLOADS))) &: $(NETLIST) $(MODELS) $(HERE)/power_tb.sv $(HERE)/sram_access_count.v
	$(call power_runs,$(NETLIST),$(RUN)/power,$(WORKLOADS),keep)

power: $(addprefix $(RUN)/power/,$(addsuffix .log,$(WORKLOADS))) $(SPEF)
	$(call power_check,$(RUN)/power)

macro-enable: $(RUN)/power/full.log $(RUN)/power/quarter.log
	$(call macro_enable_check,$(RUN)/power)

# the chain list for test, traced in the netlist and held to the chains that the flow stitched
chains: $(NETLIST)
	$(call chains_check,$(NETLIST),$(RUN))

# Every check must be seen to fail: each bad input has to be refused with the message that names its fault.
expect_fail = mkdir -p $(BAD) && if ( $(2) ) > $(BAD)/$(1).log 2>&1; then echo "$(1): bad input passed"; exit 1; \
  elif grep -q "$(3)" $(BAD)/$(1).log; then echo "$(1): refused"; else echo "$(1): failed for another reason"; exit 1; fi
spoil_netlist = mkdir -p $(BAD) && cd $(ROOT) && DB=$(DATABASE) FAULT=$(1) NETLIST=$(BAD)/$(1).v \
  $(OPENROAD) $(CASES)/netlist_fault.tcl > $(BAD)/$(1).spoil.log

scan-bad: $(MODELS)
	@$(call spoil_netlist,chain_swap)
	@$(call expect_fail,scan,$(call scan_check,$(BAD)/chain_swap.v,$(BAD)/chain_swap),chain 3: pattern arrives after)

reset-bad: $(MODELS)
	@$(call spoil_netlist,reset_cut)
	@$(call expect_fail,reset,$(call reset_check,$(BAD)/reset_cut.v,$(BAD)/reset_cut),out_valid is unknown after reset)

gating-bad:
	@$(call spoil_netlist,gates_bypassed)
	@$(call expect_fail,gating,$(call gating_check,$(BAD)/gates_bypassed.v,$(BAD)/gates_bypassed),below 90%)

mbist-bad: $(NETLIST) $(MODELS)
	@$(call expect_fail,mbist,$(call mbist_check,$(NETLIST),$(BAD)/stuck_bit,$(CASES)/sram_stuck_bit.v $(SRAM_CORE),'+stuck_macro=g_buffer[2]'),FIGURE mbist_fail_flags 0x400)
	@$(call spoil_netlist,bist_enable_early)
	@$(call expect_fail,mbist_enable,$(call mbist_check,$(BAD)/bist_enable_early.v,$(BAD)/bist_enable_early,$(SRAM)),line buffer 2: access in a cycle next to an A_BIST_EN edge)
	@$(call spoil_netlist,bist_access_cut)
	@$(call expect_fail,mbist_access,$(call mbist_check,$(BAD)/bist_access_cut.v,$(BAD)/bist_access_cut,$(SRAM)),bank 3 had 0 BIST accesses)

# A_MEN of bank 0 taken from the enable of its clock gate, which stays open for the cycle after each read
macro-enable-bad: $(MODELS)
	@$(call spoil_netlist,enable_widened)
	@$(call power_runs,$(BAD)/enable_widened.v,$(BAD)/enable_widened,full quarter,)
	@$(call expect_fail,macro_enable,$(call macro_enable_check,$(BAD)/enable_widened),bank 0 enabled in)

chains-bad:
	@$(call spoil_netlist,chain_swap)
	@$(call expect_fail,chains,$(call chains_check,$(BAD)/chain_swap.v,$(BAD)/chain_swap),chain 3: .* the netlist clk_pix and)

utilization-bad:
	@mkdir -p $(BAD) && cd $(ROOT) && DB=$(DATABASE) FAULT=core_doubled BAD_DB=$(BAD)/core_doubled.odb \
	  $(OPENROAD) $(CASES)/database_fault.tcl > $(BAD)/core_doubled.spoil.log
	@$(call expect_fail,utilization,$(call utilization_check,$(BAD)/core_doubled.odb,$(BAD)/core_doubled),outside 45% to 65%)

# the quarter-rate run replaced by one at full rate, the other two kept
power-bad: $(RUN)/power/full.log $(RUN)/power/idle.log $(SPEF)
	@mkdir -p $(BAD)/power
	@for workload in full idle; do ln -sf $(RUN)/power/$$workload.vcd $(RUN)/power/$$workload.log $(BAD)/power/; done
	@vvp -n $(RUN)/power/power.vvp $$(cat $(CASES)/quarter_at_full_rate.args) +vcd=$(BAD)/power/quarter.vcd > $(BAD)/power/quarter.log
	@$(call expect_fail,power,$(call power_check,$(BAD)/power),at quarter rate takes)
