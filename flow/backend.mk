PNR_HOOKS := tools/hooks
BACKEND_DIR := build/backend
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) $(LAYOUT_PIN) klayout -n sg13g2 -zz
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/4_cts.odb: private LAYOUT_ENV += PNR_HOOKS=$(PNR_HOOKS)

.PHONY: cts route-global route eco finish

cts: $(LAYOUT_DIR)/4_cts.odb
route-global: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_4_eco.odb
finish: $(FINAL_GDS)

# clock tree and repair
$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(wildcard $(PNR_HOOKS)/cts.tcl)
	$(call layout_stage,4_cts,flow/cts.tcl)
	@grep -E '^(worst slack|tns)' $(LAYOUT_DIR)/4_cts.log

# hold in the shift mode, timed by the shift constraints alone
$(LAYOUT_DIR)/4_1_shift_hold.odb: private LAYOUT_SDC = $(FLOW_SHIFT_SDC)
$(LAYOUT_DIR)/4_1_shift_hold.odb $(LAYOUT_DIR)/4_1_shift_hold.def &: $(LAYOUT_DIR)/4_cts.odb flow/hold_shift.tcl $(FLOW_SHIFT_SDC)
	$(call layout_stage,4_1_shift_hold,flow/hold_shift.tcl)
	@grep -E '^worst slack min' $(LAYOUT_DIR)/4_1_shift_hold.log

# global route, repair and antennas
$(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_DIR)/5_1_grt.def &: $(LAYOUT_DIR)/4_1_shift_hold.odb flow/route_global.tcl
	$(call layout_stage,5_1_grt,flow/route_global.tcl)
	@grep -E '^(worst slack|tns|overflow)' $(LAYOUT_DIR)/5_1_grt.log

# detailed route
$(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_DIR)/5_2_route.def &: $(LAYOUT_DIR)/5_1_grt.odb flow/route_detail.tcl
	$(call layout_stage,5_2_route,flow/route_detail.tcl)
	@grep -E '^(worst slack|tns)|Number of violations' $(LAYOUT_DIR)/5_2_route.log | tail -6

# engineering change on the routed database, shift-mode hold first, then functional setup and hold
# Each step times its mode on extracted wires, setup at the slow corner and hold at the slow and fast
# corners, and changes nothing where that mode meets its margins.
# The hold margin binds at the fast corner. Sign-off only asks for positive hold, but it extracts the
# wires again, and the nets that a change routes anew come out of the router with other lengths than
# the repair assumed, so 0.05 ns is kept in hand.
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.05

# always-on registers that need no balanced clock, hung from the nearest net of their tree
$(LAYOUT_DIR)/5_2_1_clock_eco.odb: private LAYOUT_ENV += ECO_INPUT=5_2_route ECO_STAGE=5_2_1_clock_eco
$(LAYOUT_DIR)/5_2_1_clock_eco.odb $(LAYOUT_DIR)/5_2_1_clock_eco.def &: $(LAYOUT_DIR)/5_2_route.odb flow/clock_eco.tcl
	$(call layout_stage,5_2_1_clock_eco,flow/clock_eco.tcl)
	@grep -E '^(always-on registers|eco|worst slack|tns)' $(LAYOUT_DIR)/5_2_1_clock_eco.log

$(LAYOUT_DIR)/5_3_eco_shift.odb: private LAYOUT_SDC = $(FLOW_SHIFT_SDC)
$(LAYOUT_DIR)/5_3_eco_shift.odb: private LAYOUT_ENV += ECO_INPUT=5_2_1_clock_eco ECO_STAGE=5_3_eco_shift ECO_REPAIRS=hold \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(LAYOUT_DIR)/5_3_eco_shift.odb $(LAYOUT_DIR)/5_3_eco_shift.def &: $(LAYOUT_DIR)/5_2_1_clock_eco.odb flow/eco.tcl $(FLOW_SHIFT_SDC)
	$(call layout_stage,5_3_eco_shift,flow/eco.tcl)
	@grep -E '^(before|eco|worst slack|tns)' $(LAYOUT_DIR)/5_3_eco_shift.log

$(LAYOUT_DIR)/5_4_eco.odb: private LAYOUT_ENV += ECO_INPUT=5_3_eco_shift ECO_STAGE=5_4_eco ECO_REPAIRS="setup hold" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(LAYOUT_DIR)/5_4_eco.odb $(LAYOUT_DIR)/5_4_eco.def &: $(LAYOUT_DIR)/5_3_eco_shift.odb flow/eco.tcl
	$(call layout_stage,5_4_eco,flow/eco.tcl)
	@grep -E '^(before|eco|worst slack|tns)' $(LAYOUT_DIR)/5_4_eco.log

# fill cells and final database
$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: $(LAYOUT_DIR)/5_4_eco.odb flow/finish.tcl
	$(call layout_stage,6_final,flow/finish.tcl)
	@grep -E '^(worst slack|tns)|check_drc' $(LAYOUT_DIR)/6_final.log

# GDS with the cells' own layouts, the kit's seal ring and metal fill, and fill of Activ and GatPoly
# The kit's fill script is left to the metals, since its step for Activ and GatPoly takes far too long
# on a die of this size.
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
# Metal1 to Metal5 get no fill over the keep-out, which is reserved for the process monitor.
GDS_NOFILL := 8/23 10/23 30/23 50/23 67/23
DIE_SIZE := $(shell sed -n 's/^set die_size //p' flow/settings.tcl)
GDS_LOG := $(BACKEND_DIR)/6_gds.log

$(FINAL_GDS): $(LAYOUT_DIR)/6_final.def scripts/gds_merge.py scripts/density_fill.py flow/settings.tcl
	@mkdir -p $(BACKEND_DIR)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) $(addprefix --nofill ,$(GDS_NOFILL)) \
		--output $(BACKEND_DIR)/6_merged.gds > $(GDS_LOG) 2>&1 || { tail -5 $(GDS_LOG); exit 1; }
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
		-rd input=$(BACKEND_DIR)/6_merged.gds -rd output=$(BACKEND_DIR)/6_sealed.gds >> $(GDS_LOG) 2>&1 || { tail -5 $(GDS_LOG); exit 1; }
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(BACKEND_DIR)/6_filled.gds -rd no_activ \
		$(BACKEND_DIR)/6_sealed.gds >> $(GDS_LOG) 2>&1 || { tail -5 $(GDS_LOG); exit 1; }
	$(PYTHON_EXE) scripts/density_fill.py --input $(BACKEND_DIR)/6_filled.gds --def $(LAYOUT_DIR)/6_final.def \
		--top $(TOP) --jobs $(THREADS) --output $@ >> $(GDS_LOG) 2>&1 || { tail -5 $(GDS_LOG); exit 1; }
	@grep -E '^(gds merge|fill)' $(GDS_LOG)
