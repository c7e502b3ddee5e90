# insertion delay and skew over every register of the tree, gated ones included, with the
# footprint's bound on skew at SS where it has one
# $(1) the report at SS
clock_skew_check = awk -v limit=$(CLOCK_SKEW_LIMIT_PS) '/^core_clk, every register / { found = 1; skew = $$NF } \
  END { if (!found) { print "clock skew: no line of every core_clk register in $(1)"; exit 1 } \
  verdict = skew <= limit ? "PASS" : "FAIL"; \
  printf "clock skew: %.1f ps at SS, bound %.1f ps: %s\n", skew, limit, verdict; exit verdict != "PASS" }' $(1)

.PHONY: clock-report clock-report-fails
clock-report: $(BUILD)/cts/clock.txt
	$(if $(CLOCK_SKEW_LIMIT_PS),$(call clock_skew_check,$(BUILD)/cts/clock_slow.txt))

# the bound must fail on the report of a tree that misses it, and on a report without the
# line of every register
clock-report-fails:
	$(if $(CLOCK_SKEW_LIMIT_PS),,$(error clock-report-fails: the $(LAYOUT) footprint has no skew bound))
	! $(call clock_skew_check,tests/cases/clock_skew_over.txt)
	mkdir -p $(BUILD)/cts
	grep -v '^core_clk, every register ' tests/cases/clock_skew_over.txt > $(BUILD)/cts/clock_no_line.txt
	! $(call clock_skew_check,$(BUILD)/cts/clock_no_line.txt)
$(BUILD)/cts/clock.txt: $(BUILD)/cts/clones.txt scripts/clock_report.tcl
	$(foreach corner,slow typical fast,\
	  DATABASE=$(RESULTS)/4_cts.odb SDC=$(abspath $(SDC_FLOW)) CORNER=$(corner) \
	    LIBS="$(LIBS_$(corner))" \
	    PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" \
	    OUTPUT=$(abspath $(@D)/clock_$(corner).txt) \
	    $(PNR) scripts/clock_report.tcl > $(@D)/clock_$(corner).log &&) true
	cat $(@D)/clock_slow.txt $(@D)/clock_typical.txt $(@D)/clock_fast.txt > $@
	cat $@

# the tree by branch at SS and FF: each gate with its leaves, the memory clock pins against
# the registers that launch into them, and the port and scan register groups against the
# reference of the port delays (scripts/clock_branches.tcl); on the tree database with the
# placement estimate, as the clock report, unless BRANCH_DB and BRANCH_SPEF name a routed one
BRANCH_DB ?= $(RESULTS)/4_cts.odb
BRANCH_SPEF ?=
BRANCH_OUT ?= $(BUILD)/cts/branches
.PHONY: clock-branches
clock-branches:
	mkdir -p $(BRANCH_OUT)
	$(foreach corner,slow fast,\
	  DATABASE=$(BRANCH_DB) SPEF=$(BRANCH_SPEF) SDC=$(abspath $(SDC_FLOW)) CORNER=$(corner) LIBS="$(LIBS_$(corner))" \
	    PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(abspath $(BRANCH_OUT)/$(corner)) \
	    $(PNR) scripts/clock_branches.tcl > $(BRANCH_OUT)/$(corner).log 2>&1 || (tail $(BRANCH_OUT)/$(corner).log; false) &&) true
	grep -h '^clock branches:' $(BRANCH_OUT)/slow.log $(BRANCH_OUT)/fast.log

# setup paths of a routed layout by class at SS, with the depth, wire and hold cells of each
# class's worst path, on the parasitics of a sign-off run; SETUP_SLACK_MAX widens it to paths
# that meet by less than that many ps
SETUP_DEF ?= $(BUILD)/final/$(TOP).def
SETUP_SPEF ?= build/signoff/$(lastword $(LEVELS))/parasitics/SS.spef
SETUP_SDC ?= $(SDC_FLOW)
SETUP_SLACK_MAX ?= 0
SETUP_OUT ?= $(BUILD)/setup
.PHONY: setup-classes
setup-classes:
	mkdir -p $(SETUP_OUT)
	DEF=$(SETUP_DEF) LEFS="$(TECH_LEFS)" LIBS="$(SLOW_LIBS)" SPEF=$(SETUP_SPEF) SDC=$(SETUP_SDC) SLACK_MAX=$(SETUP_SLACK_MAX) \
	  OUTPUT=$(SETUP_OUT)/paths.tsv openroad -exit -no_init scripts/setup_classes.tcl > $(SETUP_OUT)/setup.log 2>&1 \
	  || (tail $(SETUP_OUT)/setup.log; false)
	sed -n '/^setup_classes:/,$$p' $(SETUP_OUT)/setup.log

# the same on the flow's database after global routing and its repair, with the flow's
# estimate of the wires
.PHONY: setup-classes-grt
setup-classes-grt:
	mkdir -p $(SETUP_OUT)
	DATABASE=$(RESULTS)/5_1_grt.odb LIBS="$(SLOW_LIBS)" PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(SETUP_SDC) SLACK_MAX=$(SETUP_SLACK_MAX) OUTPUT=$(SETUP_OUT)/paths_grt.tsv $(PNR) scripts/setup_classes.tcl \
	  > $(SETUP_OUT)/setup_grt.log 2>&1 || (tail $(SETUP_OUT)/setup_grt.log; false)
	sed -n '/^setup_classes:/,$$p' $(SETUP_OUT)/setup_grt.log

# static drop at each memory macro from the voltages of a sign-off run, the compact layout's
# list buffer among them
DROP_DIR ?= build/signoff/$(lastword $(LEVELS))/ir
SUPPLY_VOLTS := 0.7
.PHONY: macro-drop macro-drop-fails
macro-drop:
	python3 scripts/macro_drop.py $(SUPPLY_VOLTS) $(DROP_DIR)/VDD.voltage.csv $(DROP_DIR)/VSS.voltage.csv

# the report must fail on voltages that lack the list buffer
macro-drop-fails:
	mkdir -p $(BUILD)/drop
	grep -v '^u_list_buffer' $(DROP_DIR)/VDD.voltage.csv > $(BUILD)/drop/VDD_short.csv
	! python3 scripts/macro_drop.py $(SUPPLY_VOLTS) $(BUILD)/drop/VDD_short.csv $(DROP_DIR)/VSS.voltage.csv \
	  > $(BUILD)/drop/short.log 2>&1
	grep '8 macros on VDD and 9 on VSS, not 9 on both' $(BUILD)/drop/short.log

# slack, loads and spread of the broadcast, tag, scale and token registers of the routed design
clone-report: $(BUILD)/final/broadcast.txt
$(BUILD)/final/broadcast.txt: $(BUILD)/final/$(TOP).gds scripts/clone_report.tcl
	DATABASE=$(RESULTS)/6_final.odb SDC=$(abspath $(SDC_FLOW)) SPEF=$(abspath $(BUILD)/final/$(TOP).spef) \
	  LIBS="$(SLOW_LIBS)" PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUTPUT=$(abspath $@) $(PNR) scripts/clone_report.tcl > $(@D)/broadcast.log
	cat $(BUILD)/final/clones_final.txt $@

# scan links and hold buffers of a layout at FF
# The sign-off view is the routed database in shift with its extraction. The repair steps
# are seen as the flow saw them, in the functional SDC with the flow's estimate after the
# tree and after global routing, and their slack at each scan input is set against the
# sign-off view's.
CENSUS := $(BUILD)/census
.PHONY: hold-census hold-census-releases grt-census

# $(1) output folder, $(2) database, $(3) SDC, $(4) chain report, $(5) parasitics setting
define scan_links
	mkdir -p $(1)
	DATABASE=$(2) LIBS="$(FAST_LIBS)" SDC=$(abspath $(3)) CHAINS=$(4) $(5) PARASITICS=$(abspath flow/parasitics.tcl) \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(abspath $(1)) $(PNR) scripts/scan_links.tcl > $(1)/run.log 2>&1 \
	  || (tail -20 $(1)/run.log; false)
	sed -n '/^scan links:/,$$p' $(1)/run.log
endef

# $(1) output folder, $(2) flow results, $(3) routed database, $(4) extraction, $(5) chain report
define hold_census
	$(call scan_links,$(1)/signoff,$(3),$(SDC_SHIFT),$(5),SPEF=$(abspath $(4)))
	$(call scan_links,$(1)/cts,$(2)/4_cts.odb,$(SDC_FUNC),$(5),ESTIMATE=placement)
	$(call scan_links,$(1)/grt,$(2)/5_1_grt.odb,$(SDC_FUNC),$(5),ESTIMATE=global_routing)
	python3 scripts/hold_margin.py $(1)/cts/si_slack.tsv $(1)/signoff/si_slack.tsv > $(1)/margin_cts.txt
	python3 scripts/hold_margin.py $(1)/grt/si_slack.tsv $(1)/signoff/si_slack.tsv > $(1)/margin_grt.txt
	cat $(1)/margin_cts.txt $(1)/margin_grt.txt
endef

hold-census: $(BUILD)/final/$(TOP).gds
	$(call hold_census,$(CENSUS)/current,$(RESULTS),$(RESULTS)/6_final.odb,$(BUILD)/final/$(TOP).spef,$(ORFS_REPORTS)/scan_chains.txt)

# the hold buffers of a layout by class after global routing and its repair, the last step
# that adds them, so that a change of the tree is judged before detailed routing
grt-census: $(BUILD)/global_route/done
	$(call scan_links,$(CENSUS)/grt_only,$(RESULTS)/5_1_grt.odb,$(SDC_FUNC),$(ORFS_REPORTS)/scan_chains.txt,ESTIMATE=global_routing)

# the comparison of two censuses must fail on a table without the census columns
hold-compare-fails:
	mkdir -p $(BUILD)
	! python3 scripts/hold_compare.py tests/cases/hold_table_no_columns.tsv tests/cases/hold_table_no_columns.tsv \
	  > $(BUILD)/hold_compare_fails.log 2>&1
	grep 'lacks the census columns' $(BUILD)/hold_compare_fails.log
