VIEWS_DIR ?= build/views$(GRADE_SUFFIX)
SIGNOFF_PARASITICS ?= $(GRADE_SIGNOFF)/parasitics
VIEW_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_GRADE=$(GRADE) VIEW_FUNC_SDC=$(GRADE_SDC) \
	VIEW_SHIFT_SDC=$(GRADE_SHIFT_SDC)

# kit Liberty of each corner
# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner.
VIEW_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
view_libs_slow_1p08V_125C := sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C $(VIEW_SRAM)_slow_1p08V_125C
view_libs_typ_1p20V_25C := sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C $(VIEW_SRAM)_typ_1p20V_25C
view_libs_fast_1p32V_m40C := sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C $(VIEW_SRAM)_fast_1p32V_m55C
view_libs = $(patsubst %,$(VIEW_LIB_DIR)/%.lib,$(view_libs_$(1)))

VIEW_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

# The views take the layout as it stands. Its files are hashed, not named as prerequisites, so that
# make never reruns a layout stage or the GDS merge of a signed-off database to bring it up to date.
VIEW_INPUTS = $(LAYOUT_DIR)/6_final.odb $(FINAL_GDS) $(GRADE_SDC) $(GRADE_SHIFT_SDC) flow/settings.tcl flow/views.tcl flow/views_timing.tcl \
	$(wildcard $(SIGNOFF_PARASITICS)/*.spef)

.PHONY: views views-check pinout

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_SPEFS)
	@grep -h '^parasitics' $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(corner).log)
	@grep -h '^[a-z]*: clk period' $(VIEWS_DIR)/views.log | sed 's|^|$(VIEWS_DIR) |'

$(VIEWS_DIR)/inputs.sha256: grade-files FORCE
	@for file in $(VIEW_INPUTS); do [ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_INPUTS) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(VIEW_GDS): $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_GDS) $@
	cd $(@D) && sha256sum $(@F) > $(@F).sha256

# netlists, constraints and abstract in one session
$(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SDCS) &: $(VIEWS_DIR)/inputs.sha256
	$(VIEW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(VIEWS_DIR)/views.log; then \
		echo "views: a constraint matches nothing"; exit 1; fi

# timing model and parasitics of each corner, each in a session of its own
define view_corner
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1).spef &: $(VIEWS_DIR)/inputs.sha256
	rm -f $(VIEWS_DIR)/$(TOP)_$(1).spef
	if [ -f $(SIGNOFF_PARASITICS)/$(1).spef ]; then \
		cp $(SIGNOFF_PARASITICS)/$(1).spef $(VIEWS_DIR)/$(TOP)_$(1).spef; \
		echo "parasitics $(1): sign-off, $(SIGNOFF_PARASITICS)/$(1).spef" > $(VIEWS_DIR)/timing_$(1).log; \
	else \
		echo "parasitics $(1): extracted by the router with the platform's rules" > $(VIEWS_DIR)/timing_$(1).log; \
	fi
	$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" $(PNR_RUN) flow/views_timing.tcl \
		>> $(VIEWS_DIR)/timing_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(VIEWS_DIR)/timing_$(1).log; then \
		echo "views: a constraint matches nothing"; exit 1; fi
	@grep -E '^(clk period|worst slack)' $(VIEWS_DIR)/timing_$(1).log | sed 's/^/$(1): /'
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# loading each view in the tool that reads it
VIEW_CHECK_DIR = $(VIEWS_DIR)/check

define view_check_lef
read_lef $(VIEW_TECH_LEF)
read_lef $(VIEW_LEF)
set master [[ord::get_db] findMaster $(TOP)]
if {$$master eq "NULL"} {
    error "no macro $(TOP)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins 0
foreach mterm [$$master getMTerms] {
    foreach mpin [$$mterm getMPins] {
        foreach box [$$mpin getGeometry] {
            if {[[$$box getTechLayer] getName] ne "TopMetal2"} {
                error "pin [$$mterm getName] has a shape on [[$$box getTechLayer] getName]"
            }
        }
    }
    incr pins
}
puts "result lef: macro $(TOP), [expr {[$$master getWidth] / double($$dbu)}] x [expr {[$$master getHeight] / double($$dbu)}] um, $$pins pins, [llength [$$master getObstructions]] obstructions"
endef

define view_check_liberty
read_liberty $(2)
set cell [get_lib_cells $(TOP)_$(1)/$(TOP)]
set directions [dict create]
foreach port [get_lib_pins $(TOP)_$(1)/$(TOP)/*] {
    if {![$$port is_bus]} {
        dict incr directions [get_property $$port direction]
    }
}
set roles [dict create]
foreach arcs [$$cell timing_arc_sets] {
    dict incr roles [$$arcs role]
}
puts "result liberty $(1): pins $$directions, arcs $$roles"
endef

define view_check_netlist
foreach lib {$(call view_libs,slow_1p08V_125C)} {
    read_liberty $$lib
}
read_verilog $(1)
link_design $(TOP)
puts "result netlist $(notdir $(1)): [llength [get_cells *]] instances, [llength [get_ports *]] ports, [llength [get_nets *]] nets"
endef

define view_check_spef
foreach lib {$(call view_libs,$(1))} {
    read_liberty $$lib
}
read_verilog $(VIEWS_DIR)/$(TOP).v
link_design $(TOP)
read_spef $(VIEWS_DIR)/$(TOP)_$(1).spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $$annotation -> unannotated]} {
    error "no annotation report"
}
# The port nets and the spare cells' open outputs carry no parasitics, any other driver must.
set listed 0
set ports 0
set spares 0
foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.?\n(.*)} $$annotation] 1] "\n"] 0 end] {
    set name [string trim $$line]
    if {$$name eq "" || [string match "Found *" $$name]} {
        continue
    }
    incr listed
    if {[llength [get_ports -quiet $$name]]} {
        incr ports
    } elseif {[set net [get_nets -quiet -of_objects [get_pins $$name]]] ni {{} NULL}
              && [llength [get_ports -quiet [get_full_name $$net]]]} {
        incr ports
    } elseif {[string match spare_* $$name] && [get_nets -quiet -of_objects [get_pins $$name]] in {{} NULL}} {
        incr spares
    } else {
        error "$$name drives a net without parasitics"
    }
}
if {$$listed != $$unannotated} {
    error "$$unannotated unannotated drivers reported, $$listed listed"
}
puts "result spef $(1): read on $(TOP).v, [llength [get_nets *]] nets, $$unannotated drivers without parasitics ($$ports port nets, $$spares open spare outputs)"
endef

define view_check_sdc
foreach lib {$(call view_libs,slow_1p08V_125C)} {
    read_liberty $$lib
}
read_verilog $(VIEWS_DIR)/$(TOP).v
link_design $(TOP)
read_sdc $(VIEWS_DIR)/$(TOP)_$(1).sdc
puts "result sdc $(1): clocks [lsort [lmap clock [all_clocks] {get_name $$clock}]], clk period [format %g [get_property [get_clocks clk] period]] ns"
endef

define view_check_gds
import pya
layout = pya.Layout()
layout.read("$(VIEW_GDS)")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "$(TOP)":
    raise SystemExit("gds: top cells %s" % [cell.name for cell in tops])
box = tops[0].dbbox()
print("result gds: top cell %s, bounding box (%.3f, %.3f) (%.3f, %.3f) um, %d cells" %
      (tops[0].name, box.left, box.bottom, box.right, box.top, layout.cells()))
endef

# A log line that is neither a result nor expected fails the check. The kit's Liberty has no supply
# pins, so each supply connection of the netlist with supplies is reported as a port that is not found.
VIEW_CHECK_EXPECTED := ^Warning 201: .* port (VDD|VSS|VDD!|VDDARRAY!|VSS!) not found\.$$|^\[INFO [A-Z]+-[0-9]+\]|^result 
VIEW_CHECKS := gds lef $(addprefix liberty_,$(VIEW_CORNERS)) netlist_$(TOP) netlist_$(TOP)_pg \
	$(addprefix spef_,$(VIEW_CORNERS)) $(addprefix sdc_,$(VIEW_MODES))

# Every check runs, and a tool that stops leaves its exit code in the log, which then fails the summary.
views-check: views
	$(shell mkdir -p $(VIEW_CHECK_DIR))$(file >$(VIEW_CHECK_DIR)/gds.py,$(view_check_gds))$(file >$(VIEW_CHECK_DIR)/lef.tcl,$(view_check_lef))
	$(foreach corner,$(VIEW_CORNERS),$(file >$(VIEW_CHECK_DIR)/liberty_$(corner).tcl,$(call view_check_liberty,$(corner),$(VIEWS_DIR)/$(TOP)_$(corner).lib)))
	$(foreach netlist,$(VIEW_NETLISTS),$(file >$(VIEW_CHECK_DIR)/netlist_$(basename $(notdir $(netlist))).tcl,$(call view_check_netlist,$(netlist))))
	$(foreach corner,$(VIEW_CORNERS),$(file >$(VIEW_CHECK_DIR)/spef_$(corner).tcl,$(call view_check_spef,$(corner))))
	$(foreach mode,$(VIEW_MODES),$(file >$(VIEW_CHECK_DIR)/sdc_$(mode).tcl,$(call view_check_sdc,$(mode))))
	rm -f $(VIEW_CHECK_DIR)/*.log
	cd $(VIEWS_DIR) && sha256sum --quiet -c $(TOP).gds.sha256
	klayout -b -r $(VIEW_CHECK_DIR)/gds.py > $(VIEW_CHECK_DIR)/gds.log 2>&1 || echo "exit $$?" >> $(VIEW_CHECK_DIR)/gds.log
	openroad -no_init -no_splash -exit $(VIEW_CHECK_DIR)/lef.tcl > $(VIEW_CHECK_DIR)/lef.log 2>&1 || echo "exit $$?" >> $(VIEW_CHECK_DIR)/lef.log
	for check in $(filter-out gds lef,$(VIEW_CHECKS)); do \
		sta -no_init -no_splash -exit $(VIEW_CHECK_DIR)/$$check.tcl > $(VIEW_CHECK_DIR)/$$check.log 2>&1 || echo "exit $$?" >> $(VIEW_CHECK_DIR)/$$check.log; \
	done
	@failed=0; for check in $(VIEW_CHECKS); do \
		log=$(VIEW_CHECK_DIR)/$$check.log; \
		result=$$(grep '^result ' $$log || true); \
		unexpected=$$(grep -v -E '$(VIEW_CHECK_EXPECTED)' $$log || true); \
		if [ -z "$$result" ] || [ -n "$$unexpected" ]; then \
			echo "failed $$check"; printf '%s\n' "$$unexpected" | sed -n '1,3s/^/  /p'; failed=$$((failed + 1)); \
		else echo "passed $${result#result }"; fi; \
	done; [ $$failed -eq 0 ]

# pinout of the routed layout, named after its run (LAYOUT_RUN=f3, say)
# Like the views, it reads the layout as it stands and names none of its files as a prerequisite.
pinout:
	@if [ -z "$(LAYOUT_RUN)" ]; then echo "pinout: LAYOUT_RUN names the layout run"; exit 1; fi
	python3 scripts/pinout.py --def $(ROUTED_DEF) --netlist $(FINAL_NETLIST) --run $(LAYOUT_RUN) --output doc/pinout.rst
