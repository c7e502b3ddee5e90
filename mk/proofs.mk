# equivalence of each release with the one before
# Every proof builds its own netlist of a copy, and every earlier release is read from its
# commit.
# The reads past the third slot of the reorder buffer are unknown in the RTL of releases 1.0
# to 1.2, and the equivalence check finds no relation between the registers while they are,
# so the copies of those releases read 0 there, as the RTL from release 1.3 on does. No state
# of any release reaches that slot.
PROOF := $(BUILD)/proof
TIE_PATCH := tests/cases/rob_reads_in_range.patch
LIST_BUFFER_RTL := rtl/gmp_clock_gate.sv rtl/gmp_sram_list.sv rtl/gmp_list_buffer.sv

.PHONY: release-proof release-proof-fails release-proof-1.3 release-proof-1.3-fails release-proof-1.4 \
        release-proof-1.4-fails release-proof-1.5 release-proof-1.5-fails release-proof-2.0 \
        release-proof-2.0-fails release-proof-2.0-sequential release-proof-2.0-sequential-fails survivor-proof

# RTL files of a release in the order of its design description
# $(1) release, $(2) folder of its copy
release_files = $(addprefix $(2)/,$(or $(shell git show $(call release_commit,$(1)):design.json 2> /dev/null | \
  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2> /dev/null),\
  $(error release $(1) has no design.json)))

# $(1) folder, $(2) patches
apply_patches = $(foreach patch,$(2),patch -s -d $(1) -p1 --no-backup-if-mismatch < $(patch) &&) true

# the RTL of a release, with patches
# $(1) folder, $(2) release, $(3) patches
define release_copy
	scripts/release_commit.sh $(2) > /dev/null
	rm -rf $(1) && mkdir -p $(1)
	git archive $(call release_commit,$(2)) rtl | tar -x -C $(1)
	$(call apply_patches,$(1),$(3))
endef

# a release's metal fix, as the patch of its own commit
# $(1) file, $(2) release
define release_patch
	mkdir -p $(dir $(1))
	git show $(call release_commit,$(2)):eco/rtl.patch > $(1)
endef

# a netlist of a release's copy, and the same netlist with the memories on the free clock
# $(1) folder, $(2) release, $(3) further patches
define proof_netlist
	$(call release_copy,$(1),$(2),$(TIE_PATCH) $(3))
	$(call run_synthesis,$(1)/synth,$(call release_files,$(2),$(1)))
	tclsh scripts/remove_port.tcl $(1)/synth/$(TOP).v $(1)/synth_no_scan.v scan_out
	tclsh scripts/memory_enables.tcl $(1)/synth_no_scan.v $(1)/memory_enables.v > $(1)/memory_enables.log
	tail -1 $(1)/memory_enables.log
endef

# a netlist of a copy of RTL without scan outputs
# $(1) folder with the copy in rtl/, $(2) patches, $(3) files in the order of the design
# description
define copy_netlist
	$(call apply_patches,$(1),$(2))
	$(call run_synthesis,$(1)/synth,$(3))
	tclsh scripts/remove_port.tcl $(1)/synth/$(TOP).v $(1)/synth_no_scan.v scan_out
endef

# $(1) folder, $(2) patches
define work_tree_netlist
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	$(call copy_netlist,$(1),$(2),$(addprefix $(1)/,$(RTL)))
endef

# The copies are made again on every run, so that a release missing from the list, or a
# tag that names another commit, stops the proof.
$(PROOF)/release_1.0/done: $(TIE_PATCH) FORCE
	$(call release_copy,$(@D),1.0,$(TIE_PATCH))
	touch $@

# release 1.2 is release 1.1's RTL with the fix's patch of its own commit
$(PROOF)/release_1.2/done: $(TIE_PATCH) FORCE
	$(call release_patch,$(PROOF)/release_1.2_eco.patch,1.2)
	$(call release_copy,$(@D),1.1,$(PROOF)/release_1.2_eco.patch $(TIE_PATCH))
	touch $@

$(PROOF)/release_1.3/done: FORCE
	$(call release_copy,$(@D),1.3)
	touch $@

# release 1.4 is release 1.3's RTL with the fix's patch of its own commit
$(PROOF)/release_1.4/done: FORCE
	$(call release_patch,$(PROOF)/release_1.4_eco.patch,1.4)
	$(call release_copy,$(@D),1.3,$(PROOF)/release_1.4_eco.patch)
	touch $@

# memory gates, then the netlist against the RTL of release 1.1 and that of release 1.0
release-proof: $(PROOF)/release_1.0/done
	$(call release_copy,$(PROOF)/reference_1.1,1.1)
	$(call equivalence_memory,$(PROOF)/memory/fakeram_256x64,enabled_fakeram_256x64,\
	  tests/cases/enabled_fakeram_256x64.sv models/fakeram_256x64.sv,gated_fakeram_256x64,\
	  $(PROOF)/reference_1.1/rtl/gmp_clock_gate.sv tests/cases/gated_fakeram_256x64.sv models/fakeram_256x64.sv)
	$(call equivalence_memory,$(PROOF)/memory/fakeregfile_128x64,enabled_fakeregfile_128x64,\
	  tests/cases/enabled_fakeregfile_128x64.sv models/fakeregfile_128x64.sv,gated_fakeregfile_128x64,\
	  $(PROOF)/reference_1.1/rtl/gmp_clock_gate.sv tests/cases/gated_fakeregfile_128x64.sv models/fakeregfile_128x64.sv)
	$(call proof_netlist,$(PROOF)/release_1.1,1.1)
	$(call equivalence_strict,$(PROOF)/jobs/release_1.1,$(call release_files,1.1,$(PROOF)/reference_1.1),\
	  $(PROOF)/release_1.1/synth_no_scan.v,$(PROOF)/release_1.1/synth/stages)
	$(call equivalence_strict,$(PROOF)/jobs/release_1.0,$(call release_files,1.0,$(PROOF)/release_1.0),\
	  $(PROOF)/release_1.1/memory_enables.v,$(PROOF)/release_1.1/synth/stages)

# the last job must fail on a copy whose register port gate lost the request
release-proof-fails: $(PROOF)/release_1.0/done
	$(call proof_netlist,$(PROOF)/fails,1.1,tests/cases/handshake_gate_no_request.patch)
	$(call equivalence_strict,$(PROOF)/jobs/fails,$(call release_files,1.0,$(PROOF)/release_1.0),\
	  $(PROOF)/fails/memory_enables.v,$(PROOF)/fails/synth/stages,cfg_ack)

# release 1.3's RTL against release 1.2's
# Both gate the memories alike, so the netlist is compared as synthesized.
release-proof-1.3: $(PROOF)/release_1.2/done
	$(call release_copy,$(PROOF)/release_1.3_netlist,1.3)
	$(call copy_netlist,$(PROOF)/release_1.3_netlist,,$(call release_files,1.3,$(PROOF)/release_1.3_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.3,$(call release_files,1.1,$(PROOF)/release_1.2),\
	  $(PROOF)/release_1.3_netlist/synth_no_scan.v,$(PROOF)/release_1.3_netlist/synth/stages)

# the same job must fail on a copy of release 1.3 whose register port gate lost the request
# A relu select on the wrong sign bit also failed, at out_data[0], but only after 744 s of the
# job's 900 s budget (run e002), so the failing case keeps the gate next to cfg_ack.
release-proof-1.3-fails: $(PROOF)/release_1.2/done
	$(call release_copy,$(PROOF)/fails_1.3,1.3)
	$(call copy_netlist,$(PROOF)/fails_1.3,tests/cases/handshake_gate_no_request.patch,$(call release_files,1.3,$(PROOF)/fails_1.3))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.3,$(call release_files,1.1,$(PROOF)/release_1.2),\
	  $(PROOF)/fails_1.3/synth_no_scan.v,$(PROOF)/fails_1.3/synth/stages,cfg_ack)

# release 1.4's patched RTL, with the flag's flip-flop tied to 0, against release 1.3's
# Without the tie the proof must fail at cfg_rdata[14].
SATURATED_TIE_PATCH := tests/cases/saturated_tied.patch
release-proof-1.4: $(PROOF)/release_1.3/done $(PROOF)/release_1.4/done
	rm -rf $(PROOF)/release_1.4_netlist && cp -r $(PROOF)/release_1.4 $(PROOF)/release_1.4_netlist
	$(call copy_netlist,$(PROOF)/release_1.4_netlist,$(SATURATED_TIE_PATCH),$(call release_files,1.4,$(PROOF)/release_1.4_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.4,$(call release_files,1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/release_1.4_netlist/synth_no_scan.v,$(PROOF)/release_1.4_netlist/synth/stages)

release-proof-1.4-fails: $(PROOF)/release_1.3/done $(PROOF)/release_1.4/done
	rm -rf $(PROOF)/fails_1.4 && cp -r $(PROOF)/release_1.4 $(PROOF)/fails_1.4
	$(call copy_netlist,$(PROOF)/fails_1.4,,$(call release_files,1.4,$(PROOF)/fails_1.4))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.4,$(call release_files,1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/fails_1.4/synth_no_scan.v,$(PROOF)/fails_1.4/synth/stages,cfg_rdata[14])

# release 1.5's RTL against release 1.4's patched RTL
release-proof-1.5: $(PROOF)/release_1.4/done
	$(call release_copy,$(PROOF)/release_1.5_netlist,1.5)
	$(call copy_netlist,$(PROOF)/release_1.5_netlist,,$(call release_files,1.5,$(PROOF)/release_1.5_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.5,$(call release_files,1.4,$(PROOF)/release_1.4),\
	  $(PROOF)/release_1.5_netlist/synth_no_scan.v,$(PROOF)/release_1.5_netlist/synth/stages)

# the same job must fail on a copy of release 1.5 whose flag's flip-flop is tied to 0
release-proof-1.5-fails: $(PROOF)/release_1.4/done
	$(call release_copy,$(PROOF)/fails_1.5,1.5,$(SATURATED_TIE_PATCH))
	$(call copy_netlist,$(PROOF)/fails_1.5,,$(call release_files,1.5,$(PROOF)/fails_1.5))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.5,$(call release_files,1.4,$(PROOF)/release_1.4),\
	  $(PROOF)/fails_1.5/synth_no_scan.v,$(PROOF)/fails_1.5/synth/stages,cfg_rdata[14])

$(PROOF)/release_1.5/done: FORCE
	$(call release_copy,$(@D),1.5)
	touch $@

# rtl/ against release 1.5's RTL, register by register
release-proof-2.0: $(PROOF)/release_1.5/done
	$(call work_tree_netlist,$(PROOF)/release_2.0)
	$(call equivalence_strict,$(PROOF)/jobs/release_2.0,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(PROOF)/release_2.0/synth_no_scan.v,$(PROOF)/release_2.0/synth/stages)

# the same job must fail on a copy of rtl/ whose register port gate lost the request
release-proof-2.0-fails: $(PROOF)/release_1.5/done
	$(call work_tree_netlist,$(PROOF)/fails_2.0,tests/cases/handshake_gate_no_request.patch)
	$(call equivalence_strict,$(PROOF)/jobs/fails_2.0,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(PROOF)/fails_2.0/synth_no_scan.v,$(PROOF)/fails_2.0/synth/stages,cfg_ack)

# sequential proof of a module of a copy against the same module of release 1.5, by the open
# tools: every output in every cycle from the reset, with every input free
# The equivalence checker found no relation between the registers of a split counter, correct
# or not, nor of a registered term of the in-flight count, and ended undecided on all three
# (exit 2 after 900 s). The open tools gave no answer on the whole design in 10 minutes (its
# memories alone are 278,000 register bits in the miter), so the proof is made module by module.
# $(1) work folder, $(2) RTL files of the copy, $(3) module
SEQUENTIAL_TIME := 120
sequential_proof = mkdir -p $(1) && TOP_MODULE=$(3) REFERENCE_FILES="$(call release_files,1.5,$(PROOF)/release_1.5)" \
  CANDIDATE_FILES="$(2)" MODEL_FILES="$(MEMORY_MODELS)" CLOCKS=clk RESETS=rst_n HELD=scan_en WORK=$(abspath $(1)) \
  TIME_LIMIT=$(SEQUENTIAL_TIME) yosys -q -l $(1)/yosys.log -c scripts/sequential_proof.tcl 2>&1 | \
  grep -v '^Warning' | tee $(1)/result.txt

# The modules that the fixes of release 2.0 may restructure are proved one by one. The rest of
# rtl/, with these modules taken from release 1.5, is then proved register by register, so
# together they prove every output of rtl/ in every cycle.
SEQUENTIAL_MODULES := gmp_regs gmp_scheduler gmp_rob
SEQUENTIAL := $(PROOF)/sequential

release-proof-2.0-sequential: $(PROOF)/release_1.5/done
	rm -rf $(SEQUENTIAL)/work_tree && mkdir -p $(SEQUENTIAL)/work_tree && cp -r rtl $(SEQUENTIAL)/work_tree/
	$(foreach module,$(SEQUENTIAL_MODULES),\
	  $(call sequential_proof,$(SEQUENTIAL)/$(module),$(addprefix $(SEQUENTIAL)/work_tree/,$(RTL)),$(module)) && \
	  grep -q 'sequential proof passed' $(SEQUENTIAL)/$(module)/result.txt &&) true
	rm -rf $(SEQUENTIAL)/rest && cp -r $(SEQUENTIAL)/work_tree $(SEQUENTIAL)/rest
	cp $(foreach module,$(SEQUENTIAL_MODULES),$(PROOF)/release_1.5/rtl/$(module).sv) $(SEQUENTIAL)/rest/rtl/
	$(call copy_netlist,$(SEQUENTIAL)/rest,,$(addprefix $(SEQUENTIAL)/rest/,$(RTL)))
	$(call equivalence_strict,$(PROOF)/jobs/sequential_rest,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(SEQUENTIAL)/rest/synth_no_scan.v,$(SEQUENTIAL)/rest/synth/stages)

# The proof must fail on release 1.5 with the groups count split and read without its carry,
# where no bounded check reaches the wrap and the induction stays undecided, and with the
# in-flight count's out_ready term registered, which the bounded check shows.
release-proof-2.0-sequential-fails: $(PROOF)/release_1.5/done
	$(call release_copy,$(SEQUENTIAL)/split_copy,1.5,tests/cases/groups_split_carry_unread.patch)
	$(call sequential_proof,$(SEQUENTIAL)/split,$(call release_files,1.5,$(SEQUENTIAL)/split_copy),gmp_regs)
	grep 'sequential proof undecided' $(SEQUENTIAL)/split/result.txt
	$(call release_copy,$(SEQUENTIAL)/in_flight_copy,1.5,tests/cases/in_flight_sent_registered.patch)
	$(call sequential_proof,$(SEQUENTIAL)/in_flight,$(call release_files,1.5,$(SEQUENTIAL)/in_flight_copy),gmp_scheduler)
	grep 'sequential proof failed' $(SEQUENTIAL)/in_flight/result.txt

# the surviving list buffer mutant, bit 25 of the word 2 field inverted, and the same bit of
# word 3
# Both differ at the ports of the list buffer. Word 2 differs only while group_valid is low,
# when the scheduler does not read the list.
survivor-proof:
	$(foreach word,2 3,rm -rf $(PROOF)/survivor/mutant_word$(word) && mkdir -p $(PROOF)/survivor/mutant_word$(word) && \
	  cp -r rtl $(PROOF)/survivor/mutant_word$(word)/ && \
	  patch -s -d $(PROOF)/survivor/mutant_word$(word) -p1 < tests/cases/list_buffer_word$(word)_bit25.patch &&) true
	$(call equivalence_block,$(PROOF)/survivor/word2,gmp_list_buffer,$(LIST_BUFFER_RTL),\
	  $(addprefix $(PROOF)/survivor/mutant_word2/,$(LIST_BUFFER_RTL)),group_neighbors[137])
	$(call equivalence_block,$(PROOF)/survivor/word3,gmp_list_buffer,$(LIST_BUFFER_RTL),\
	  $(addprefix $(PROOF)/survivor/mutant_word3/,$(LIST_BUFFER_RTL)),group_neighbors[193])
