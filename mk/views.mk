# hand-off views
# The Liberty views are written one corner to a session, from an SDC without the driving
# cells, which would otherwise add the input buffer's delay to every arc. The timing reports
# take one mode and one corner a session, with the constraints as they are. The views read
# the ECO's final layout as it stands and never start the layout flow, which make eco runs.
# Their SDC views are the patched constraints.
VIEWS ?= $(ECO)/views
VIEW_SOURCE ?= $(ECO)/final
VIEW_DB ?= $(ECO_RESULTS)/6_final.odb
VIEW_CONSTRAINTS ?= $(ECO_CONSTRAINTS)
FINAL_FILES := $(VIEW_DB) $(addprefix $(VIEW_SOURCE)/,$(TOP).def $(TOP).v $(TOP).spef clones_final.txt)
VIEW_LOGS := $(VIEWS)/logs
VIEW_SESSION = DATABASE=$(VIEW_DB) SPEF=$(abspath $(VIEWS)/$(TOP).spef) \
  PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR)
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_CONFIG)))
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: views-check views-check-fails

views: $(VIEWS)/done
$(VIEWS)/done: $(FINAL_FILES) scripts/views.tcl scripts/view_timing.tcl $(foreach mode,$(VIEW_MODES),$(VIEW_CONSTRAINTS)/$(TOP)_$(mode).sdc)
	rm -rf $(VIEWS) && mkdir -p $(VIEW_LOGS) $(VIEWS)/timing
	cp $(VIEW_SOURCE)/$(TOP).gds $(VIEW_SOURCE)/$(TOP).v $(VIEW_SOURCE)/$(TOP).spef $(VIEWS)/
	cp $(VIEW_SOURCE)/clones_final.txt $(VIEWS)/$(TOP)_clones.txt
	$(foreach mode,$(VIEW_MODES),cp $(VIEW_CONSTRAINTS)/$(TOP)_$(mode).sdc $(VIEWS)/ &&) true
	grep -v '^set_driving_cell' $(VIEW_CONSTRAINTS)/$(TOP)_func.sdc > $(VIEW_LOGS)/$(TOP)_model.sdc
# liberty at each corner, abstract with the slow one
	$(foreach corner,slow fast,\
	  $(VIEW_SESSION) SDC=$(abspath $(VIEW_LOGS)/$(TOP)_model.sdc) LIBS="$(LIBS_$(corner))" CORNER=$(corner) \
	    OUT=$(abspath $(VIEWS)) $(PNR) scripts/views.tcl > $(VIEW_LOGS)/liberty_$(corner).log &&) true
	grep -h 'arc through a memory' $(VIEW_LOGS)/liberty_*.log
# setup and hold of each mode, the functional one at each grade of the footprint
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
	  $(VIEW_SESSION) SDC=$(abspath $(VIEW_CONSTRAINTS)/$(TOP)_$(mode).sdc) LIBS="$(LIBS_$(corner))" MODE=$(mode) CORNER=$(corner) \
	    OUT=$(abspath $(VIEWS)/timing) $(PNR) scripts/view_timing.tcl > $(VIEW_LOGS)/timing_$(mode)_$(corner).log &&)) true
	cat $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS)/timing/$(mode)_$(corner).txt))
# power at full load and idle at each grade, from the project's own check on the final layout
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory idle-power GRADE=$(grade) POWER_NETLIST=$(VIEW_SOURCE)/$(TOP).v \
	  POWER_DEF=$(VIEW_SOURCE)/$(TOP).def POWER_SPEF=$(VIEW_SOURCE)/$(TOP).spef && \
	  cp $(BUILD)/power/$(grade)/netlist/power_typical.log $(VIEWS)/$(TOP)_power_$(grade).txt && \
	  cp $(BUILD)/power/$(grade)/netlist/power_slow.log $(VIEWS)/$(TOP)_power_$(grade)_slow.txt &&) true
	ls -l $(VIEWS)
	touch $@

# each view opened once by the tool that will use it
VIEW_CHECK ?= $(BUILD)/views_check
# $(1) corner, $(2) block LEF, $(3) log
view_check_timing = CORNER=$(1) LEFS="$(TECH_LEFS)" LIBS="$(LIBS_$(1))" VIEW_LEF=$(2) VIEW_LIB=$(VIEWS)/$(TOP)_$(1).lib \
  NETLIST=$(VIEWS)/$(TOP).v DIE="$(DIE_SIZE)" WORK=$(VIEW_CHECK) openroad -exit -no_init scripts/view_check_timing.tcl > $(3) 2>&1

views-check: $(VIEWS)/done
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)/sim
# lef and liberty in the timing tool, at each corner
	$(call view_check_timing,slow,$(VIEWS)/$(TOP).lef,$(VIEW_CHECK)/timing_slow.log) \
	  || (grep -h -E '^(fault|view check|Error)' $(VIEW_CHECK)/timing_slow.log; false)
	$(call view_check_timing,fast,$(VIEWS)/$(TOP).lef,$(VIEW_CHECK)/timing_fast.log) \
	  || (grep -h -E '^(fault|view check|Error)' $(VIEW_CHECK)/timing_fast.log; false)
	grep -h -E '^(netlist|lef|slow|fast|view check)' $(VIEW_CHECK)/timing_slow.log $(VIEW_CHECK)/timing_fast.log
# netlist in the simulator with the core reset run
# run_workload names +test=workload after the files, and the testbench takes the first +test
# that it is given, so the reset run is named among the files.
	tclsh scripts/cell_models.tcl $(VIEWS)/$(TOP).v $(CELL_MODELS) $(VIEW_CHECK)/sim
	$(call run_workload,$$(cat $(VIEW_CHECK)/sim/files.f) +test=core_reset) > $(VIEW_CHECK)/sim/core_reset.log 2>&1 \
	  || (tail -20 $(VIEW_CHECK)/sim/core_reset.log; false)
	grep -q 'BENCH PASS' $(VIEW_CHECK)/sim/core_reset.log
	grep -h -E '^core_reset|BENCH' $(VIEW_CHECK)/sim/core_reset.log
# gds in the layout viewer
	$(VIEW_PYTHON) scripts/view_check_gds.py $(VIEWS)/$(TOP).gds $(TOP) $(DIE_SIZE)

# the LEF and SDC views against those of an earlier release of the same footprint, rebuilt
# from its commit in a clean clone: release 1.5 for the standard footprint, 2.1 for the
# compact one
# A release made as a metal fix writes its views with its eco target. The LEF and shift
# SDC must be equal. The functional SDC has changed since, in its reset lines, so its
# difference is printed for the record.
FOOTPRINT_RELEASE_standard := 1.5
FOOTPRINT_RELEASE_compact := 2.1
FOOTPRINT_RELEASE ?= $(FOOTPRINT_RELEASE_$(LAYOUT))
FOOTPRINT_CLONE = $(RELEASE_BUILDS)/release-$(FOOTPRINT_RELEASE)
FOOTPRINT_KIND = $(shell scripts/release_commit.sh $(FOOTPRINT_RELEASE) layout)
FOOTPRINT_VIEWS = $(FOOTPRINT_CLONE)/$(if $(filter eco,$(FOOTPRINT_KIND)),build/eco,$(BUILD))/views
FOOTPRINT_GOAL = $(if $(filter eco,$(FOOTPRINT_KIND)),eco-views,$(if $(filter compact,$(LAYOUT)),compact-views,views))
FOOTPRINT_FILES := $(TOP).lef $(TOP)_shift.sdc
FOOTPRINT_CHANGED := $(TOP)_func.sdc
.PHONY: footprint-check footprint-check-fails
footprint-check: $(VIEWS)/done
	$(call release_clone,$(FOOTPRINT_CLONE),$(FOOTPRINT_RELEASE))
	$(MAKE) --no-print-directory release-layout RELEASE=$(FOOTPRINT_RELEASE)
	$(MAKE) -C $(FOOTPRINT_CLONE) $(FOOTPRINT_GOAL) > $(FOOTPRINT_CLONE)-$(FOOTPRINT_GOAL).log 2>&1 \
	  || (tail -20 $(FOOTPRINT_CLONE)-$(FOOTPRINT_GOAL).log; false)
	$(foreach view,$(FOOTPRINT_FILES),\
	  cmp $(VIEWS)/$(view) $(FOOTPRINT_VIEWS)/$(view) && echo "$(view): equal to release $(FOOTPRINT_RELEASE)'s" &&) true
	md5sum $(VIEWS)/$(TOP).lef $(FOOTPRINT_VIEWS)/$(TOP).lef
	$(foreach view,$(FOOTPRINT_CHANGED),\
	  { diff $(FOOTPRINT_VIEWS)/$(view) $(VIEWS)/$(view); test $$? -le 1; } &&) true

# the comparison must fail on a LEF whose pin out_last lies one grid step off, after make
# footprint-check
footprint-check-fails:
	mkdir -p $(BUILD)/footprint_fails
	awk '$$1 == "PIN" && $$2 == "out_last" { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + 0.001); \
	  $$5 = sprintf("%.3f", $$5 + 0.001); done = 1 } { print }' $(FOOTPRINT_VIEWS)/$(TOP).lef > $(BUILD)/footprint_fails/$(TOP).lef
	! cmp $(VIEWS)/$(TOP).lef $(BUILD)/footprint_fails/$(TOP).lef > $(BUILD)/footprint_fails/cmp.log 2>&1
	grep differ $(BUILD)/footprint_fails/cmp.log

# the check must fail on a LEF without the pin out_last
views-check-fails: $(VIEWS)/done
	rm -rf $(VIEW_CHECK)/broken && mkdir -p $(VIEW_CHECK)/broken
	awk '$$1 == "PIN" && $$2 == "out_last" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "out_last" { skip = 0 }' \
	  $(VIEWS)/$(TOP).lef > $(VIEW_CHECK)/broken/$(TOP).lef
	! $(call view_check_timing,slow,$(VIEW_CHECK)/broken/$(TOP).lef,$(VIEW_CHECK)/broken/timing.log)
	grep 'out_last: no pin in' $(VIEW_CHECK)/broken/timing.log
