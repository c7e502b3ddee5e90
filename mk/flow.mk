# A stage's stamp changes only with the content of its inputs, so the stage is redone
# on a change of content, not of dates.
$(BUILD)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) $(SDC_FLOW) $(SYNTH_TOOL_FILES) -- $(SLOW_LIBS) $(TECH_LEFS)
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/write_def.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/place: $(BUILD)/floorplan/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/place_report.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/cts: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/global_route: $(BUILD)/cts/clones.txt FORCE
	@scripts/stamp.sh $@ $(RESULTS)/4_cts.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/route: $(BUILD)/global_route/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/5_1_grt.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/final: $(BUILD)/route/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/5_route.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/equivalence: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $(BUILD)/place/$(TOP)_no_scan.v $(BUILD)/synth/$(TOP).v $(RTL) scripts/remove_port.tcl $(EQUIV_TOOL_FILES)
$(BUILD)/stamps/early: $(BUILD)/place/$(TOP).def $(ECO_CONSTRAINTS)/done FORCE
	@scripts/stamp.sh $@ $< $(ECO_SDC_FUNC) $(ECO_SDC_FAST) $(SDC_SHIFT) $(foreach level,$(LEVELS),signoff/$(level).toml signoff/$(level).limits.toml)
$(BUILD)/stamps/check: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< scripts/check_floorplan.tcl $(sort flow/config.mk $(FLOW_CONFIG))

# synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth
	$(call run_synthesis,$(BUILD)/synth)
	scripts/cell_count.sh $@ > $(BUILD)/synth/cells.txt
	cat $(BUILD)/synth/cells.txt

# floorplan, with macros, pins, scan swap, taps and grid
floorplan: $(BUILD)/floorplan/$(TOP).def
$(BUILD)/floorplan/$(TOP).def: $(BUILD)/stamps/floorplan
	mkdir -p $(RESULTS) $(@D)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FLOW) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	scripts/check_logs.sh $(ORFS_WORK)/logs/asap7/$(TOP)/base 1_ 2_
	DATABASE=$(RESULTS)/2_floorplan.odb OUTPUT=$(abspath $@) $(PNR) scripts/write_def.tcl > $(@D)/write_def.log

# placement, through global placement, repair and legalization
place: $(BUILD)/place/$(TOP).def
$(BUILD)/place/$(TOP).def: $(BUILD)/stamps/place
	mkdir -p $(@D)
	$(ORFS) do-place
	scripts/check_logs.sh $(ORFS_WORK)/logs/asap7/$(TOP)/base 3_
	DATABASE=$(RESULTS)/3_place.odb OUTPUT=$(abspath $(@D)/$(TOP).def) NETLIST=$(abspath $(@D)/$(TOP).v) NETLIST_NO_SCAN=$(abspath $(@D)/$(TOP)_no_scan.v) \
	  REPORT_DIR=$(abspath $(@D)) SDC=$(abspath $(SDC_FLOW)) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" $(PNR) scripts/place_report.tcl > $(@D)/report.log
	cat $(@D)/summary.txt

# equivalence of the placed netlist with the RTL, through the synthesized netlist
equivalence: $(BUILD)/equivalence/done
$(BUILD)/equivalence/done: $(BUILD)/stamps/equivalence
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/stages,$(BUILD)/place/$(TOP)_no_scan.v)
	touch $@

# constraints and taps on the placed design, with the sign-off constraints
early: $(BUILD)/early/done
$(BUILD)/early/done: $(BUILD)/stamps/early
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early/$(level) &&) true
	mkdir -p $(@D) && touch $@

# clock tree, with the register copies ahead of it and timing repair after it
cts: $(BUILD)/cts/clones.txt
$(BUILD)/cts/clones.txt: $(BUILD)/stamps/cts
	mkdir -p $(@D)
	$(ORFS) do-cts
	scripts/check_logs.sh $(ORFS_LOGS) 4_
	cp $(ORFS_REPORTS)/clones.txt $@
	awk 'NR > 1 { n++; if (min == "" || $$4 < min) min = $$4 } END { print n " copies, worst slack " min " ps" }' $@

# global routing on M2 to M7 with its repair, and the edges over capacity by floorplan region
# The router writes a congestion report only where an edge is over capacity, so the reports
# of an earlier run are removed first.
global-route: $(BUILD)/global_route/done
$(BUILD)/global_route/done: $(BUILD)/stamps/global_route
	mkdir -p $(@D)
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	scripts/check_logs.sh $(ORFS_LOGS) 5_1
	grep -h -E 'GRT-9038|GRT-9010|Total wirelength' $(ORFS_LOGS)/5_1_grt.log | tail -4
	python3 scripts/congestion_regions.py $(BUILD)/place/$(TOP).def $(filter %fakeram_256x64.lef %fakeregfile_128x64.lef,$(TECH_LEFS)) \
	  -- $(ORFS_LOGS)/5_1_grt.log $$(ls $(ORFS_REPORTS)/congestion*.rpt 2> /dev/null) > $(@D)/regions.txt
	cat $(@D)/regions.txt
	touch $@

# detailed routing and fill cells
route: $(BUILD)/route/done
$(BUILD)/route/done: $(BUILD)/stamps/route
	mkdir -p $(@D)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	scripts/check_logs.sh $(ORFS_LOGS) 5_
	touch $@

# final report at both corners, GDS, DEF and netlist
final: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/stamps/final
	mkdir -p $(@D)
	$(ORFS) do-final do-gds
	scripts/check_logs.sh $(ORFS_LOGS) 6_
	cp $(RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(@D)/$(TOP).spef
	cp $(ORFS_REPORTS)/final_summary.txt $(ORFS_REPORTS)/clones_final.txt $(@D)/
	cp $(RESULTS)/6_final.gds $@
	cat $(@D)/final_summary.txt

# picture of the placed design
PICTURE_SUFFIX := $(if $(filter compact,$(LAYOUT)),_compact)
picture: doc/images/placed$(PICTURE_SUFFIX).png
doc/images/placed$(PICTURE_SUFFIX).png: $(BUILD)/place/$(TOP).def scripts/picture.tcl
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" IMAGE=$(abspath $@) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# picture of the routed design
picture: doc/images/layout$(PICTURE_SUFFIX).png
doc/images/layout$(PICTURE_SUFFIX).png: $(BUILD)/final/$(TOP).gds scripts/picture.tcl
	DEF=$(BUILD)/final/$(TOP).def LEFS="$(TECH_LEFS)" IMAGE=$(abspath $@) IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl
