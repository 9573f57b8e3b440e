# release 1.5: functional change on the release 1.4 layout, from the RTL
# patch eco/r15_rtl.patch applied to a copy of rtl/

include tools/eco.mk

R15 := build/cinnabar_r15
R15_RTL_DIR := $(R15)/rtl
R15_RTL := $(patsubst rtl/%,$(R15_RTL_DIR)/%,$(RTL))
R15_RTL_HASH := $(shell echo $(call hash,$(RTL) eco/r15_rtl.patch) | sha256sum | cut -c1-16)
R15_RTL_STAMP := $(R15)/stamps/rtl-$(R15_RTL_HASH)

.PHONY: r15-rtl

r15-rtl: $(R15_RTL_STAMP)

$(R15_RTL_STAMP):
	rm -rf $(R15_RTL_DIR) $(R15)/stamps/rtl-* && mkdir -p $(R15_RTL_DIR) $(R15)/stamps
	cp $(RTL) $(R15_RTL_DIR)/
	patch --no-backup-if-mismatch -s -d $(R15_RTL_DIR) -p1 < eco/r15_rtl.patch
	touch $@

# the patched RTL synthesized with the release settings: the reference of
# the equivalence checks, and the source of the new cells' names
R15_SYNTH_HASH := $(shell echo '$(TOOL_VERSIONS)' $(R15_RTL_HASH) $(call hash,$(CONSTRAINTS) tools/synth.tcl tools/tools.mk) | sha256sum | cut -c1-16)
R15_SYNTH_STAMP := $(R15)/stamps/synth-$(R15_SYNTH_HASH)

.PHONY: r15-synth

r15-synth: $(R15_SYNTH_STAMP)

$(R15_SYNTH_STAMP): private CPUS = 8-11
$(R15_SYNTH_STAMP): | $(R15_RTL_STAMP)
	rm -rf $(R15)/synth $(R15)/stamps/synth-* && mkdir -p $(R15)/synth
	$(call synthesize,$(R15)/synth,$(SDC),$(R15_RTL))
	touch $@

# graft plan: the new and changed registers' cones from the patched netlist
ECO2_BUILD := build/cinnabar_eco2
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_PLAN := $(ECO2_BUILD)/graft_plan.txt
ECO2_PLAN_HASH := $(shell echo $(R15_SYNTH_HASH) $(SYNTH_HASH) $(call hash,eco/graft.py eco/r15_changes.txt) | sha256sum | cut -c1-16)
ECO2_PLAN_STAMP := $(ECO2_STAMPS)/plan-$(ECO2_PLAN_HASH)

.PHONY: eco2-plan eco2-plan-proof

eco2-plan: $(ECO2_PLAN_STAMP)

$(ECO2_PLAN_STAMP): | $(R15_SYNTH_STAMP) $(SYNTH_STAMP)
	mkdir -p $(ECO2_STAMPS)
	python3 eco/graft.py plan $(R15)/synth/cinnabar.v $(NETLIST) eco/r15_changes.txt $(SLOW_LIBERTY) > $(ECO2_PLAN)
	rm -f $(ECO2_STAMPS)/plan-* && touch $@

# the plan applied to the release synthesis must equal the patched one
ECO2_PROOF := $(ECO2_BUILD)/plan_proof
eco2-plan-proof: $(ECO2_PLAN_STAMP)
	rm -rf $(ECO2_PROOF) && mkdir -p $(ECO2_PROOF)/in
	python3 eco/graft.py apply-netlist $(ECO2_PLAN) $(NETLIST) $(ECO2_PROOF)/in/ref.v
	cp $(R15)/synth/cinnabar.v $(ECO2_PROOF)/in/net.v
	$(call netlist_equivalence,$(realpath $(ECO2_BUILD))/plan_proof)

# the change on the release 1.4 layout, routed in a scratch session and
# spliced into the release 1.4 DEF
ECO2_SCRIPTS := eco/functional.tcl eco/functional_settings.tcl eco/splice_functional.py eco/load.tcl eco/finish.tcl tools/eco.tcl
ECO2_HASH := $(shell echo $(ECO_GDS_HASH) $(ECO2_PLAN_HASH) $(call hash,$(ECO2_SCRIPTS)) | sha256sum | cut -c1-16)
ECO2_STAMP := $(ECO2_STAMPS)/functional-$(ECO2_HASH)

.PHONY: eco2-layout

eco2-layout: $(ECO2_STAMP)

$(ECO2_STAMP): private CPUS = 0-7
$(ECO2_STAMP): | $(ECO_GDS_STAMP) $(ECO2_PLAN_STAMP)
	rm -rf $(ECO2_FINAL) $(ECO2_STAMPS)/functional-* && mkdir -p $(ECO2_FINAL)
	ECO_START_DEF=$(ECO_FINAL)/cinnabar.def ECO_PLAN=$(ECO2_PLAN) \
	    $(call place_and_route,eco/functional.tcl,$(ECO2_BUILD),$(NETLIST),$(SDC),$(ECO2_BUILD)/functional.log)
	python3 eco/splice_functional.py $(ECO_FINAL)/cinnabar.def $(ECO2_BUILD)/functional_routed.def \
	    $(ECO2_BUILD)/changed_nets.txt $(ECO2_FINAL)/cinnabar.def > $(ECO2_BUILD)/splice.log
	$(call place_and_route,eco/load.tcl,$(ECO2_BUILD),$(NETLIST),$(SDC),$(ECO2_BUILD)/load.log)
	$(call place_and_route,eco/finish.tcl,$(ECO2_BUILD),$(NETLIST),$(SDC),$(ECO2_BUILD)/finish.log)
	$(call backend_picture,$(ECO2_FINAL)/cinnabar.def,$(ECO2_BUILD)/finish.png)
	touch $@

# the release 1.4 GDS with the differences of the two merged layouts, and
# metal fill redone around them
ECO2_GDS_HASH := $(shell echo $(ECO2_HASH) $(call hash,flow/gds.py eco/gds_functional.py) | sha256sum | cut -c1-16)
ECO2_GDS_STAMP := $(ECO2_STAMPS)/gds-$(ECO2_GDS_HASH)

.PHONY: eco2-gds

eco2-gds: $(ECO2_GDS_STAMP)

$(ECO2_GDS_STAMP): | $(ECO2_STAMP)
	rm -f $(ECO2_FINAL)/cinnabar_merged.gds $(ECO2_FINAL)/cinnabar.gds
	$(call klayout_batch,flow/gds.py,$(ECO2_BUILD)/gds_merge.log,step=merge top=cinnabar \
	    sram_sizes=$(BACKEND_SRAMS) def_file=$(ECO2_FINAL)/cinnabar.def out_file=$(ECO2_FINAL)/cinnabar_merged.gds)
	$(call klayout_batch,eco/gds_functional.py,$(ECO2_BUILD)/gds_patch.log,top=cinnabar \
	    release_gds=$(ECO_FINAL)/cinnabar.gds release_merged=$(ECO_FINAL)/cinnabar_merged.gds \
	    change_merged=$(ECO2_FINAL)/cinnabar_merged.gds out_file=$(ECO2_FINAL)/cinnabar.gds)
	test -s $(ECO2_FINAL)/cinnabar.gds
	rm -f $(ECO2_STAMPS)/gds-* && touch $@
