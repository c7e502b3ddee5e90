# a clean clone of a release at its commit, kept between runs so that its stages are redone
# only where their inputs changed
# $(1) folder, $(2) release
define release_clone
	scripts/release_commit.sh $(2) > /dev/null
	test -d $(1)/.git || { mkdir -p $(dir $(1)) && git clone --quiet . $(1); }
	git -C $(1) cat-file -e $(call release_commit,$(2))^{commit} 2> /dev/null || git -C $(1) fetch --quiet $(CURDIR)
	git -C $(1) checkout --quiet --detach $(call release_commit,$(2))
	test -z "$$(git -C $(1) status --porcelain)"
endef

# The list must refuse a release whose tag names another commit, and one that it does not
# name. The tag is made in a clone of its own, so the project's tags stay as they are.
.PHONY: release-list-fails
release-list-fails:
	rm -rf $(RELEASE_BUILDS)/tag-check && mkdir -p $(RELEASE_BUILDS)
	git clone --quiet . $(RELEASE_BUILDS)/tag-check
	git -C $(RELEASE_BUILDS)/tag-check tag -f release-1.2 $(call release_commit,1.3) > /dev/null
	! (cd $(RELEASE_BUILDS)/tag-check && scripts/release_commit.sh 1.2) 2> $(RELEASE_BUILDS)/tag-check.log
	grep 'tag release-1.2 names $(call release_commit,1.3), releases.csv names $(call release_commit,1.2)' $(RELEASE_BUILDS)/tag-check.log
	! scripts/release_commit.sh 0.9 2>> $(RELEASE_BUILDS)/tag-check.log
	grep 'release 0.9 is not in releases.csv' $(RELEASE_BUILDS)/tag-check.log

# an earlier release's layout, rebuilt in its own clone: make release-layout RELEASE=1.2
# A release made as a metal fix is built by its eco target on its base, and one with two
# footprints by the goals of both. The clone's goals name their footprint themselves, so
# a caller's LAYOUT=compact, which sub-makes inherit, is set back for them.
.PHONY: release-layout
release-layout:
	@test -n "$(RELEASE)" || { echo "release-layout: give RELEASE, one of $$(awk -F, 'NR > 1 { print $$1 }' $(RELEASE_LIST))"; false; }
	$(call release_clone,$(RELEASE_BUILDS)/release-$(RELEASE),$(RELEASE))
	$(MAKE) -C $(RELEASE_BUILDS)/release-$(RELEASE) LAYOUT=standard $$(scripts/release_commit.sh $(RELEASE) layout) \
	  > $(RELEASE_BUILDS)/release-$(RELEASE).log 2>&1 || (tail -20 $(RELEASE_BUILDS)/release-$(RELEASE).log; false)
	ls -l $(RELEASE_BUILDS)/release-$(RELEASE)/build/$$(test "$$(scripts/release_commit.sh $(RELEASE) layout)" = eco && echo eco || echo flow)/final
	test ! -d $(RELEASE_BUILDS)/release-$(RELEASE)/build/compact/final || ls -l $(RELEASE_BUILDS)/release-$(RELEASE)/build/compact/final

# release 1.4's base (release 1.3's layout) and release 1.2's layout, each rebuilt from its
# commit
# Release 1.2's fix added a flip-flop to a chain and wrote its own chain report, so its
# sign-off view is read with that report, and the repair steps are those of its base.
CENSUS_1.4 := $(RELEASE_BUILDS)/release-1.4/build/flow
CENSUS_1.4_RESULTS := $(CENSUS_1.4)/orfs/results/asap7/$(TOP)/base
CENSUS_1.4_CHAINS := $(CENSUS_1.4)/orfs/reports/asap7/$(TOP)/base/scan_chains.txt
CENSUS_1.2 := $(RELEASE_BUILDS)/release-1.2/build
CENSUS_1.2_FIX := $(CENSUS_1.2)/flow/orfs/results/asap7/$(TOP)/eco/6_final.odb
CENSUS_1.2_BASE := $(CENSUS_1.2)/flow/orfs/results/asap7/$(TOP)/base
CENSUS_1.2_CHAINS := $(CENSUS_1.2)/flow/orfs/reports/asap7/$(TOP)/base/scan_chains.txt
hold-census-releases:
	$(MAKE) --no-print-directory release-layout RELEASE=1.4
	$(MAKE) --no-print-directory release-layout RELEASE=1.2
	$(call hold_census,$(CENSUS)/release-1.4,$(CENSUS_1.4_RESULTS),$(CENSUS_1.4_RESULTS)/6_final.odb,$(CENSUS_1.4)/final/$(TOP).spef,$(CENSUS_1.4_CHAINS))
	$(call scan_links,$(CENSUS)/release-1.2/signoff,$(CENSUS_1.2_FIX),$(SDC_SHIFT),$(CENSUS_1.2)/eco/final/scan_chains.txt,SPEF=$(abspath $(CENSUS_1.2)/eco/final/$(TOP).spef))
	$(call scan_links,$(CENSUS)/release-1.2/cts,$(CENSUS_1.2_BASE)/4_cts.odb,$(SDC_FUNC),$(CENSUS_1.2_CHAINS),ESTIMATE=placement)
	python3 scripts/scan_order_estimate.py $(CENSUS_1.4)/final/$(TOP).def $(CENSUS)/release-1.4/signoff/links.tsv \
	  0 64 128 256 100000 | tee $(CENSUS)/order_estimate.txt

# the same on release 1.4's base and on release 1.2, after make hold-census-releases
power-classes-releases:
	$(MAKE) --no-print-directory idle-power BUILD=$(CENSUS)/release-1.4 POWER_NETLIST=$(CENSUS_1.4)/final/$(TOP).v \
	  POWER_DEF=$(CENSUS_1.4)/final/$(TOP).def POWER_SPEF=$(CENSUS_1.4)/final/$(TOP).spef
	$(call power_classes,$(CENSUS)/release-1.4/power/$(GRADE)/netlist,$(CENSUS_1.4)/final/$(TOP).v,$(CENSUS_1.4)/final/$(TOP).def,$(CENSUS_1.4)/final/$(TOP).spef,$(CENSUS)/release-1.4/signoff)
	$(MAKE) --no-print-directory idle-power BUILD=$(CENSUS)/release-1.2 POWER_NETLIST=$(CENSUS_1.2)/eco/final/$(TOP).v \
	  POWER_DEF=$(CENSUS_1.2)/eco/final/$(TOP).def POWER_SPEF=$(CENSUS_1.2)/eco/final/$(TOP).spef
	$(call power_classes,$(CENSUS)/release-1.2/power/$(GRADE)/netlist,$(CENSUS_1.2)/eco/final/$(TOP).v,$(CENSUS_1.2)/eco/final/$(TOP).def,$(CENSUS_1.2)/eco/final/$(TOP).spef,$(CENSUS)/release-1.2/signoff)
