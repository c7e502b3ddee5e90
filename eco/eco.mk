# the reset constraint of cfg_rst_n, an ECO on release 2.3's routed layouts
# The RTL, constraints and layout scripts stay those of release 2.3, so that make final and
# make compact-final rebuild its two routed databases. The patch in eco/ is applied to a copy
# of the constraints. Each footprint's ECO stage times its routed database under the patched
# functional SDC, then runs the flow's final steps on that database.
ECO := $(BUILD)/eco
ECO_CONSTRAINTS := $(ECO)/constraints
ECO_SDC_FUNC := $(ECO_CONSTRAINTS)/$(TOP)_func.sdc
ECO_SDC_FAST := $(ECO_CONSTRAINTS)/$(TOP)_fast_func.sdc
ECO_SDC_FLOW := $(ECO_CONSTRAINTS)/$(notdir $(SDC_FLOW))
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/eco
ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/eco
ORFS_ECO := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))

.PHONY: eco-constraints eco eco-timing eco-fails

# patched copy of the constraints, one for each footprint, so that the two builds never
# write one folder at once
$(ECO)/stamps/constraints: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard constraints/*.sdc)) eco/constraints.patch
$(ECO_CONSTRAINTS)/done: $(ECO)/stamps/constraints
	rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	patch -s -d $(dir $(@D)) -p1 --no-backup-if-mismatch < eco/constraints.patch
	touch $@
eco-constraints: $(ECO_CONSTRAINTS)/done

# $(1) corner, $(2) SDC, $(3) output folder
eco_reset_timing = DATABASE=$(RESULTS)/6_final.odb LIBS="$(LIBS_$(1))" SDC=$(abspath $(2)) \
  SPEF=$(abspath $(BUILD)/final/$(TOP).spef) CORNER=$(1) OUTPUT=$(abspath $(3)/$(1).txt) \
  $(PNR) eco/reset_timing.tcl > $(3)/$(1).log 2>&1

# the routed database under the patched SDC at SS and FF
$(ECO)/stamps/timing: $(BUILD)/final/$(TOP).gds $(ECO_CONSTRAINTS)/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/6_final.odb $(BUILD)/final/$(TOP).spef $(ECO_SDC_FLOW) eco/reset_timing.tcl
$(ECO)/timing/done: $(ECO)/stamps/timing
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_reset_timing,slow,$(ECO_SDC_FLOW),$(@D)); slow=$$?; \
	  $(call eco_reset_timing,fast,$(ECO_SDC_FLOW),$(@D)); fast=$$?; \
	  cat $(@D)/slow.txt $(@D)/fast.txt; test $$slow -eq 0 -a $$fast -eq 0
	touch $@
eco-timing: $(ECO)/timing/done

# The timing check must fail with release 2.3's SDC, which keeps a hold check from
# cfg_rst_n, and with the patched bound cut to 50 ps, which the reset's path misses. The
# stage SDC must refuse a routed SDC that has no port delay on cfg_rst_n.
eco-fails: $(BUILD)/final/$(TOP).gds $(ECO_CONSTRAINTS)/done
	rm -rf $(ECO)/fails && mkdir -p $(ECO)/fails/frozen $(ECO)/fails/tight
	! $(call eco_reset_timing,slow,$(SDC_FLOW),$(ECO)/fails/frozen)
	grep -x 'fault: hold check from cfg_rst_n to u_cfg_reset.stage_q\[0\].*/D' $(ECO)/fails/frozen/slow.txt
	sed 's/^set_max_delay 5000 \(.*cfg_rst_n\)/set_max_delay 50 \1/' $(ECO_SDC_FLOW) > $(ECO)/fails/tight.sdc
	grep -q '^set_max_delay 50 .*cfg_rst_n' $(ECO)/fails/tight.sdc
	! $(call eco_reset_timing,slow,$(ECO)/fails/tight.sdc,$(ECO)/fails/tight)
	grep '^fault: cfg_rst_n misses its bound' $(ECO)/fails/tight/slow.txt
	! tclsh eco/stage_sdc.tcl $(ECO_SDC_FLOW) $(ECO_SDC_FLOW) $(ECO)/fails/stage.sdc 2> $(ECO)/fails/stage.log
	grep '0 port delays of cfg_rst_n' $(ECO)/fails/stage.log

# final report, GDS, DEF, netlist and parasitics by the flow's own last steps, from the
# routed database and its SDC with the patched lines of cfg_rst_n
$(ECO)/stamps/final: $(ECO)/timing/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_SDC_FLOW) eco/stage_sdc.tcl \
	  $(FLOW_FILES) -- $(ORFS_ECO)
$(ECO)/final/$(TOP).gds: $(ECO)/stamps/final
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(@D) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(@D)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb
	tclsh eco/stage_sdc.tcl $(RESULTS)/5_route.sdc $(ECO_SDC_FLOW) $(ECO_RESULTS)/5_route.sdc
	cp $(ORFS_REPORTS)/clones.txt $(ECO_REPORTS)/
	$(ORFS_ECO) do-final do-gds
	scripts/check_logs.sh $(ECO_LOGS) 6_
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/$(TOP).spef
	cp $(ECO_REPORTS)/final_summary.txt $(ECO_REPORTS)/clones_final.txt $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
	cat $(@D)/final_summary.txt
# The constraints change no cell or wire, so the final steps must give back the frozen
# layout's DEF, netlist and parasitics.
	$(foreach file,$(TOP).def $(TOP).v $(TOP).spef,\
	  cmp $(@D)/$(file) $(BUILD)/final/$(file) && echo "$(file): equal to the frozen layout's" &&) true

eco: $(ECO)/final/$(TOP).gds

# the patched files, which the copy above writes
$(addprefix $(ECO_CONSTRAINTS)/,$(notdir $(wildcard constraints/*.sdc))): $(ECO_CONSTRAINTS)/done ;
