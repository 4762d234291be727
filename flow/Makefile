ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/flow
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP := nishio_bnr

OPENROAD := openroad -threads 8 -no_init -exit
YOSYS := YOSYS_MAX_THREADS=4 yosys
# a Python with the klayout module
PYTHON_EXE ?= python3

# the top's file list, from design.json where there is one
RTL_FILES := $(shell cd $(ROOT) && if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

source = $(addprefix $(ROOT)/,$(1))
SHARED := $(call source,flow/load.tcl flow/config.tcl)
# the stages repair in func mode; the shift constraints are read by the checks and the views
SDC := $(call source,constraints/nishio_bnr_func.sdc)
SDC_ALL := $(call source,constraints/nishio_bnr_func.sdc constraints/nishio_bnr_shift.sdc)

SYNTH_IN := $(call source,$(RTL_FILES) flow/synth.tcl)
FLOORPLAN_IN := $(BUILD)/1_synth.v $(BUILD)/1_synth.scan_exclude $(call source,flow/floorplan.tcl) $(SHARED)
MACROS_IN := $(BUILD)/2_floorplan.odb $(call source,flow/macros.tcl) $(SHARED)
PINS_IN := $(BUILD)/3_macros.odb $(call source,flow/pins.tcl) $(SHARED)
SCAN_IN := $(BUILD)/4_pins.odb $(BUILD)/1_synth.scan_exclude $(call source,flow/scan.tcl) $(SHARED)
PDN_IN := $(BUILD)/5_scan.odb $(call source,flow/pdn.tcl) $(SHARED)
GPL_IN := $(BUILD)/6_pdn.odb $(call source,flow/global_place.tcl flow/stitch.tcl) $(SDC) $(SHARED)
DPL_IN := $(BUILD)/7_gpl.odb $(call source,flow/detail_place.tcl flow/macro_diodes.tcl flow/report_timing.tcl) $(SDC) $(SHARED)

# The routed database that the final stage takes: the path ECO stage's, which mends the setup and electrical misses
# left on the antenna stage's route, where diodes were put on the ECO stage's clean route with every cell held.
FINAL_SOURCE := 14_path_eco
REPORTS := $(call source,flow/report_timing.tcl flow/report_clocks.tcl)
CTS_IN := $(BUILD)/8_dpl.odb $(call source,flow/cts.tcl flow/clock_taps.tcl flow/macro_diodes.tcl) $(REPORTS) $(SDC) $(SHARED)
GRT_IN := $(BUILD)/9_cts.odb $(call source,flow/global_route.tcl flow/macro_diodes.tcl) $(REPORTS) $(SDC) $(SHARED)
DRT_IN := $(BUILD)/10_grt.odb $(call source,flow/detail_route.tcl flow/route.tcl) $(REPORTS) $(SDC) $(SHARED)
ECO_IN := $(BUILD)/11_drt.odb $(BUILD)/11_drt.spef $(call source,flow/eco.tcl flow/macro_diodes.tcl flow/clock_taps.tcl flow/route.tcl) $(REPORTS) $(SDC) $(SHARED)
ANTENNA_IN := $(BUILD)/12_eco.odb $(call source,flow/antenna.tcl flow/route.tcl) $(REPORTS) $(SDC) $(SHARED)
PATH_ECO_IN := $(BUILD)/13_antenna.odb $(BUILD)/13_antenna.spef \
  $(call source,flow/path_eco.tcl flow/eco.tcl flow/macro_diodes.tcl flow/clock_taps.tcl flow/route.tcl) $(REPORTS) $(SDC) $(SHARED)
FINAL_IN := $(BUILD)/$(FINAL_SOURCE).odb $(call source,flow/final.tcl flow/macro_diodes.tcl) $(SHARED)
GDS_IN := $(BUILD)/final.odb $(call source,flow/gds.py)
VIEWS_IN := $(BUILD)/final.odb $(call source,flow/views.tcl flow/timing_model.tcl) $(SDC_ALL) $(SHARED)
VIEW_FILES := $(addprefix $(BUILD)/views/$(TOP),.lef .v _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef)
PICTURE_IN := $(BUILD)/final.odb $(call source,flow/picture.py)

.PHONY: all synth floorplan macros pins scan pdn gpl dpl cts grt drt eco antenna path_eco final gds views picture check check-floorplan check-flow check-bad ci congestion early clean FORCE
all: dpl

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
pins: $(BUILD)/4_pins.odb
scan: $(BUILD)/5_scan.odb
pdn: $(BUILD)/6_pdn.odb
gpl: $(BUILD)/7_gpl.odb
dpl: $(BUILD)/8_dpl.odb
cts: $(BUILD)/9_cts.odb
grt: $(BUILD)/10_grt.odb
drt: $(BUILD)/11_drt.odb
eco: $(BUILD)/12_eco.odb
antenna: $(BUILD)/13_antenna.odb
path_eco: $(BUILD)/14_path_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/final.gds $(VIEW_FILES)
picture: $(BUILD)/layout.png

# A stage's stamp holds the checksums of its inputs and is rewritten only when they change, so make reruns a
# stage for new content and never for a new date alone.
$(BUILD)/%.sum: FORCE | $(BUILD)/lib
	@cd $(ROOT) && md5sum $(filter-out FORCE,$^) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.sum: $(SYNTH_IN)
$(BUILD)/2_floorplan.sum: $(FLOORPLAN_IN)
$(BUILD)/3_macros.sum: $(MACROS_IN)
$(BUILD)/4_pins.sum: $(PINS_IN)
$(BUILD)/5_scan.sum: $(SCAN_IN)
$(BUILD)/6_pdn.sum: $(PDN_IN)
$(BUILD)/7_gpl.sum: $(GPL_IN)
$(BUILD)/8_dpl.sum: $(DPL_IN)
$(BUILD)/9_cts.sum: $(CTS_IN)
$(BUILD)/10_grt.sum: $(GRT_IN)
$(BUILD)/11_drt.sum: $(DRT_IN)
$(BUILD)/12_eco.sum: $(ECO_IN)
$(BUILD)/13_antenna.sum: $(ANTENNA_IN)
$(BUILD)/14_path_eco.sum: $(PATH_ECO_IN)
$(BUILD)/final.sum: $(FINAL_IN)
$(BUILD)/gds.sum: $(GDS_IN)
$(BUILD)/views.sum: $(VIEWS_IN)
$(BUILD)/picture.sum: $(PICTURE_IN)

$(BUILD)/1_synth.v $(BUILD)/1_synth.scan_exclude &: $(BUILD)/1_synth.sum
	cd $(ROOT) && RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

# the detailed-route and antenna stages write their parasitics beside their databases
$(BUILD)/11_drt.spef: $(BUILD)/11_drt.odb ;
$(BUILD)/13_antenna.spef: $(BUILD)/13_antenna.odb ;

$(BUILD)/%.odb: $(BUILD)/%.sum
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/$*.log flow/$(STAGE_$*).tcl

STAGE_2_floorplan := floorplan
STAGE_3_macros := macros
STAGE_4_pins := pins
STAGE_5_scan := scan
STAGE_6_pdn := pdn
STAGE_7_gpl := global_place
STAGE_8_dpl := detail_place
STAGE_9_cts := cts
STAGE_10_grt := global_route
STAGE_11_drt := detail_route
STAGE_12_eco := eco
STAGE_13_antenna := antenna
STAGE_14_path_eco := path_eco
STAGE_final := final

$(BUILD)/final.odb: export FINAL_SOURCE := $(FINAL_SOURCE)

# the routed layout with the kit's cell and macro layouts merged in
$(BUILD)/final.gds: $(BUILD)/gds.sum
	cd $(ROOT) && $(PYTHON_EXE) flow/gds.py $(TOP) $(BUILD)/final.def $@ > $(BUILD)/final.gds.log

# Hand-off views beside the GDS: abstract, netlist and the constraints of each mode, one session a mode, then
# timing models and parasitics in one session a corner, so that neither model takes the other corner's delays.
# The models read the constraints without the driving cell, which would otherwise add its delay to every arc.
$(VIEW_FILES) &: $(BUILD)/views.sum
	mkdir -p $(BUILD)/views
	sed '/^set_driving_cell/d' $(ROOT)/constraints/nishio_bnr_func.sdc > $(BUILD)/views/model.sdc
	cd $(ROOT) && for mode in func shift; do \
	  VIEW_MODE=$$mode $(OPENROAD) -log $(BUILD)/views/$$mode.log flow/views.tcl || exit 1; done
	cd $(ROOT) && for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/views/$$corner.log flow/timing_model.tcl || exit 1; done

# the timing models against flat timing of the routed database with its parasitics, one session a corner and side
.PHONY: check-views check-views-bad
check-views: $(BUILD)/views/flat_slow.timing $(BUILD)/views/flat_fast.timing
	cd $(ROOT) && for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_SIDE=model $(OPENROAD) -log $(BUILD)/views/check_$$corner.log flow/check_models.tcl \
	  || exit 1; done

$(BUILD)/views/flat_%.timing: $(VIEW_FILES) $(ROOT)/flow/check_models.tcl
	cd $(ROOT) && CHECK_CORNER=$* CHECK_SIDE=flat $(OPENROAD) -log $(BUILD)/views/flat_$*.log flow/check_models.tcl

check-views-bad: $(BUILD)/views/flat_slow.timing
	@mkdir -p $(BUILD)/bad && cd $(ROOT) && SOURCE_LIB=$(BUILD)/views/$(TOP)_slow.lib SPOILED_LIB=$(BUILD)/bad/model_hold.lib \
	  $(OPENROAD) tests/cases/spoil_model.tcl > $(BUILD)/bad/model_hold.spoil.log
	@$(call expect_miss,model_hold,CHECK_CORNER=slow CHECK_SIDE=model CHECK_LIB=$(BUILD)/bad/model_hold.lib \
	  $(OPENROAD) flow/check_models.tcl,in_valid clk_pix hold is)

$(BUILD)/layout.png: $(BUILD)/picture.sum
	cd $(ROOT) && $(PYTHON_EXE) flow/picture.py $(TOP) $(BUILD)/final.def $@

# The antenna rule on the GDS, with the metal and the gates inside the macros, which check_antennas does not see:
# the kit's antenna deck, edited in a copy in the build folder so that a driver or diode protects a gate only
# from the metal that joins them (each of the three edits is checked), run on the final GDS and read by
# antenna_gds.py, which fails on any gate over a rule. Its bad input is one gate on a bare Metal1 plate.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
DRC_THREADS ?= 8
antenna_deck = klayout -b -r $(BUILD)/antenna/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3).new \
  -rd threads=$(DRC_THREADS) > $(3).log 2>&1 && mv $(3).new $(3)

$(BUILD)/antenna/strict.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new && grep -q "^script_dir = '/" $@.new \
	  || { echo "antenna: an edit of the kit's antenna deck did not apply"; exit 1; }
	mv $@.new $@

.PHONY: antenna-gds antenna-gds-bad
$(BUILD)/antenna/final.lyrdb: $(BUILD)/final.gds $(BUILD)/antenna/strict.drc
	$(call antenna_deck,$<,$(TOP),$@)

antenna-gds: $(BUILD)/antenna/final.lyrdb
	cd $(ROOT) && $(PYTHON_EXE) flow/antenna_gds.py $< $(BUILD)/antenna/final.rpt

antenna-gds-bad: $(BUILD)/antenna/strict.drc
	@mkdir -p $(BUILD)/bad
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/antenna_plate.py $(KIT_CELL_GDS) $(BUILD)/bad/antenna_plate.gds
	$(call antenna_deck,$(BUILD)/bad/antenna_plate.gds,antenna_plate,$(BUILD)/bad/antenna_plate.lyrdb)
	@$(call expect_miss,antenna_plate,$(PYTHON_EXE) flow/antenna_gds.py $(BUILD)/bad/antenna_plate.lyrdb \
	  $(BUILD)/bad/antenna_plate.rpt,Ant.b FAIL .* over from Metal1)

# checks of the placed design against the floorplan and scan targets, and of constraints, macros and supplies
check: check-floorplan check-flow

check-floorplan: $(BUILD)/8_dpl.odb
	cd $(ROOT) && CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

check-flow: $(BUILD)/8_dpl.odb
	cd $(ROOT) && for mode in func shift; do CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) flow/check_flow.tcl || exit 1; done

# Every check must be seen to fail: each spoiled input has to be refused with the miss that names its fault.
expect_miss = cd $(ROOT) && if $(2) > $(BUILD)/bad/$(1).log 2>&1; then echo "$(1): bad input passed"; exit 1; \
  elif grep -q "$(3)" $(BUILD)/bad/$(1).log; then echo "$(1): refused"; else echo "$(1): failed for another reason"; exit 1; fi
spoil = cd $(ROOT) && mkdir -p $(BUILD)/bad && FAULT=$(1) SOURCE_DB=$(2) $(OPENROAD) tests/cases/spoil.tcl > $(BUILD)/bad/$(1).spoil.log

check-bad: $(BUILD)/8_dpl.odb
	@$(call spoil,macro_r180,$(BUILD)/8_dpl.odb)
	@$(call expect_miss,macro_r180,CHECK_DB=$(BUILD)/bad/macro_r180.odb $(OPENROAD) flow/check_floorplan.tcl,is R180)
	@$(call spoil,die_square,$(BUILD)/8_dpl.odb)
	@$(call expect_miss,die_square,CHECK_DB=$(BUILD)/bad/die_square.odb $(OPENROAD) flow/check_floorplan.tcl,is not 2:1)
	@$(call spoil,macro_overlap,$(BUILD)/8_dpl.odb)
	@$(call expect_miss,macro_overlap,CHECK_DB=$(BUILD)/bad/macro_overlap.odb $(OPENROAD) flow/check_flow.tcl,overlaps)
	@$(call spoil,supply_open,$(BUILD)/8_dpl.odb)
	@$(call expect_miss,supply_open,CHECK_DB=$(BUILD)/bad/supply_open.odb $(OPENROAD) flow/check_flow.tcl,VDDARRAY!)
	sed 's/u_control.u_apb_regs.held_\*_reg/u_control.u_apb_regs.gone_*_reg/' $(ROOT)/constraints/nishio_bnr_func.sdc > $(BUILD)/bad/unmatched.sdc
	@$(call expect_miss,unmatched,CHECK_SDC=$(BUILD)/bad/unmatched.sdc $(OPENROAD) flow/check_flow.tcl,not found)
	sed '/set_output_delay .*pixel.* out_/d' $(ROOT)/constraints/nishio_bnr_func.sdc > $(BUILD)/bad/unconstrained.sdc
	@$(call expect_miss,unconstrained,CHECK_SDC=$(BUILD)/bad/unconstrained.sdc $(OPENROAD) flow/check_flow.tcl,unconstrained)
	sed '/^set_max_delay .* -to $$held_data_pins/d' $(ROOT)/constraints/nishio_bnr_func.sdc > $(BUILD)/bad/unbounded.sdc
	@$(call expect_miss,unbounded,CHECK_SDC=$(BUILD)/bad/unbounded.sdc $(OPENROAD) flow/check_flow.tcl,not bounded)
	sed 's/clk_pix clk_pix pclk}/clk_pix clk_pix clk_pix}/' $(ROOT)/constraints/nishio_bnr_func.sdc > $(BUILD)/bad/chain_clock.sdc
	@$(call expect_miss,chain_clock,CHECK_SDC=$(BUILD)/bad/chain_clock.sdc $(OPENROAD) flow/check_flow.tcl,shifts on pclk)

ci: check check-bad antenna-gds-bad

# a trial global route of the placed design, for congestion and the timing it implies
congestion: $(BUILD)/8_dpl.odb
	cd $(ROOT) && $(OPENROAD) -log $(BUILD)/8_dpl.congestion.log flow/congestion.tcl

early: $(BUILD)/8_dpl.odb
	cd $(ROOT) && signoff run signoff/nishio_bnr.toml --early $<

# the kit's macro views with the A_DOUT capacitance limit in the right unit
$(BUILD)/lib:
	mkdir -p $@
	for corner in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do \
	  sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(KIT)/lib/$(MACRO)_$$corner.lib > $@/$(MACRO)_$$corner.lib; done

clean:
	rm -rf $(BUILD)
