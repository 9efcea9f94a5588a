LAYOUT_SDC ?= $(FLOW_SDC)
LAYOUT_PIN ?=
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) SDC_FILE=$(LAYOUT_SDC)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(LAYOUT_SDC)
LAYOUT_PICTURE := doc/floorplan.png

# the forwarded clock leaves on its own port, which carries a generated clock and no data budget
FORWARDED_CLOCK_PORTS := result_clk

# stage, script, log
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYOUT_PIN) $(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(LAYOUT_DIR)/$(1).log; then \
		echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: floorplan place-global spares place layout-picture final-picture

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place-global: $(LAYOUT_DIR)/3_gpl.odb
spares: $(LAYOUT_DIR)/3_spares.odb
place: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(NETLIST_STAMP) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl
	$(call layout_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def &: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,2_pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/3_gpl.odb $(LAYOUT_DIR)/3_gpl.def &: $(LAYOUT_DIR)/2_pdn.odb flow/place_global.tcl flow/scan_stitch.tcl
	$(call layout_stage,3_gpl,flow/place_global.tcl)
	@awk -v forwarded='$(FORWARDED_CLOCK_PORTS)' \
		'BEGIN { split(forwarded, names, " "); for (i in names) skip[names[i]] = 1 } \
		/There (is|are) [0-9]+ unconstrained endpoint/ { listing = 1; next } \
		listing && /^  [^ ]/ { name = $$1; if (!(name in skip)) { print "unconstrained endpoint: " name; bad = 1 }; next } \
		{ listing = 0 } END { exit bad }' $(LAYOUT_DIR)/3_gpl.log || { rm -f $(LAYOUT_DIR)/3_gpl.odb; exit 1; }

# spare islands, on free sites after global placement
$(LAYOUT_DIR)/3_spares.odb $(LAYOUT_DIR)/3_spares.def &: $(LAYOUT_DIR)/3_gpl.odb flow/spares.tcl
	$(call layout_stage,3_spares,flow/spares.tcl)
	@grep -E '^spares' $(LAYOUT_DIR)/3_spares.log

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_spares.odb flow/place.tcl
	$(call layout_stage,3_place,flow/place.tcl)
	@grep -E '^(utilization|worst slack|tns|scan)' $(LAYOUT_DIR)/3_place.log

# the picture is committed, so it is made on request only
# A palette of 16 colours keeps the committed file near 60 kB.
layout-picture: $(LAYOUT_DIR)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/picture.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/picture.png -colors 16 PNG8:$(LAYOUT_PICTURE)

# the same view of the finished layout, for the README
FINAL_PICTURE := doc/layout.png
final-picture: $(LAYOUT_DIR)/6_final.def
	PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/final_picture.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1
	convert $(LAYOUT_DIR)/final_picture.png -colors 16 PNG8:$(FINAL_PICTURE)
