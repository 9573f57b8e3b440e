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

# the own checks and final-netlist simulations on release 1.5, each in
# folders of its own, with the patched bench and RTL where they read them
# (set when used, since the bench's rules come later)
ECO2_CHECK_VARIABLES = OWN=build/own_eco2 OWN_FINAL=$(ECO2_FINAL) \
    OWN_SIGNOFF_POWER=build/signoff/cinnabar_eco2/power/instances.tsv \
    FINAL_DIR=$(ECO2_FINAL) FINAL_SDF_DIR=build/final_sim_eco2/sdf BIST_OUT=build/bist_eco2 \
    BSCAN_OUT=build/bscan_eco2 BSCAN_HANDOFF=$(ECO2_BUILD)/handoff \
    BIST_TB=$(R15_TB_DIR) BIST_RTL=$(R15_RTL_DIR) BSCAN_RTL=$(R15_RTL_DIR)

.PHONY: eco2-own-checks eco2-final-simulations eco2-scan-out-test eco2-mask-diff drc-extra-eco2

eco2-own-checks: $(ECO2_GDS_STAMP) r15-rtl r15-tb
	$(MAKE) -k own-checks $(ECO2_CHECK_VARIABLES)

eco2-final-simulations: $(ECO2_GDS_STAMP) r15-rtl r15-tb
	status=0; $(MAKE) -k $(FINAL_SIMULATIONS) $(ECO2_CHECK_VARIABLES) || status=1; \
	    $(MAKE) -k eco2-scan-out-test eco2-mask-diff || status=1; exit $$status

# scan_out stays 0 in functional mode on the release 1.5 netlist too
eco2-scan-out-test: $(ECO_TEST_BENCH) $(ECO2_GDS_STAMP)
	$(ECO_TEST_PYTHON) eco/scan_out_test.py $(ECO2_FINAL)/cinnabar.v --bench $(ECO_TEST_BENCH) \
	    --out $(ECO_TEST)/eco2 --expect pass --timeout $(ECO_TEST_TIMEOUT)

# masks against release 1.4: the base layers, Metal1 to Metal5, their vias
# and fill may differ; TopVia1, TopMetal1, TopVia2 and TopMetal2 may not
ECO2_MASK_FIXED := 125/0,126/0,133/0,134/0,125/22,126/22,134/22

eco2-mask-diff: $(ECO2_GDS_STAMP)
	$(call klayout_batch,eco/gds_layers.py,$(ECO2_BUILD)/mask_layers.txt,gds=$(ECO_FINAL)/cinnabar.gds \
	    except_layers=$(ECO2_MASK_FIXED))
	test -s $(ECO2_BUILD)/mask_layers.txt
	layers=$$(cat $(ECO2_BUILD)/mask_layers.txt); \
	    $(call klayout_batch,eco/mask_diff.py,$(ECO2_BUILD)/mask_diff.log,top=cinnabar \
	    before=$(ECO_FINAL)/cinnabar.gds after=$(ECO2_FINAL)/cinnabar.gds allowed=$$layers); \
	    status=$$?; grep -v ' same$$' $(ECO2_BUILD)/mask_diff.log; exit $$status

# the kit's extra DRC rules on the release 1.5 GDS
drc-extra-eco2: $(ECO2_GDS_STAMP)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cinnabar.common.toml \
	    > $(ECO2_BUILD)/cinnabar-extra-drc.common.toml
	grep -q '^extra_rules = true$$' $(ECO2_BUILD)/cinnabar-extra-drc.common.toml
	sed -e 's|signoff/cinnabar.common.toml|$(ECO2_BUILD)/cinnabar-extra-drc.common.toml|' \
	    -e 's|^include = .*|&\nname = "cinnabar_eco2"|' signoff/cinnabar_eco2.toml > $(ECO2_BUILD)/cinnabar-extra-drc.toml
	grep -q 'cinnabar-extra-drc.common.toml' $(ECO2_BUILD)/cinnabar-extra-drc.toml
	signoff run $(ECO2_BUILD)/cinnabar-extra-drc.toml --only drc --out build/signoff/drc-extra-eco2

# hand-off views of release 1.5
ECO2_HANDOFF := $(ECO2_BUILD)/handoff
ECO2_HANDOFF_RUN := $(ECO2_HANDOFF)/run
ECO2_HANDOFF_VIEWS := $(ECO2_HANDOFF)/cinnabar.lef $(ECO2_HANDOFF)/cinnabar.cdl \
    $(foreach mode,$(MODES),$(ECO2_HANDOFF)/cinnabar_$(mode).sdc)
ECO2_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/cinnabar_$(corner).lib)
ECO2_HANDOFF_COPIES := $(ECO2_HANDOFF)/cinnabar.v $(ECO2_HANDOFF)/cinnabar.gds $(ECO2_HANDOFF)/cinnabar_lvs.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/cinnabar_$(corner).spef)
ECO2_SIGNOFF_LVS_NETLIST := build/signoff/cinnabar_eco2/layout/final.pg.v

.PHONY: handoff-eco2

handoff-eco2: $(ECO2_HANDOFF_VIEWS) $(ECO2_HANDOFF_MODELS) $(ECO2_HANDOFF_COPIES)
	$(MAKE) bsdl $(ECO2_CHECK_VARIABLES)
	cmp -s $(ECO2_HANDOFF_RUN)/pad_map.rst doc/pad_map.rst || \
	    { echo "handoff-eco2: doc/pad_map.rst differs from the changed layout"; exit 1; }

$(ECO2_HANDOFF_RUN):
	mkdir -p $@

$(ECO2_HANDOFF_VIEWS) &: $(ECO2_GDS_STAMP) flow/handoff.tcl $(CONSTRAINTS) | $(ECO2_HANDOFF_RUN)
	rm -f $(ECO2_HANDOFF_VIEWS)
	HANDOFF_CORNER= HANDOFF_MODES="$(MODES)" \
	    $(call place_and_route,flow/handoff.tcl,$(ECO2_BUILD),$(NETLIST),$(SDC),$(ECO2_HANDOFF_RUN)/views.log)
	for view in $(ECO2_HANDOFF_VIEWS); do test -s $$view || { echo "handoff-eco2: $$view not written"; exit 1; }; done

$(ECO2_HANDOFF)/cinnabar_%.lib: $(ECO2_HANDOFF)/cinnabar_func.sdc $(ECO2_GDS_STAMP) flow/handoff.tcl | $(ECO2_HANDOFF_RUN)
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_MODES= \
	    $(call place_and_route,flow/handoff.tcl,$(ECO2_BUILD),$(NETLIST),$(SDC),$(ECO2_HANDOFF_RUN)/model_$*.log)
	test -s $@

$(ECO2_HANDOFF)/cinnabar.v $(ECO2_HANDOFF)/cinnabar.gds: $(ECO2_HANDOFF)/%: $(ECO2_GDS_STAMP) | $(ECO2_HANDOFF_RUN)
	cp $(ECO2_FINAL)/$* $@

$(ECO2_HANDOFF)/cinnabar_lvs.v: $(ECO2_GDS_STAMP) | $(ECO2_HANDOFF_RUN)
	test -s $(ECO2_SIGNOFF_LVS_NETLIST) || { echo "handoff-eco2: no LVS netlist, run make signoff first"; exit 1; }
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if inputs.get(sys.argv[2]) == digest else "handoff-eco2: the last sign-off run read another layout")' \
	    build/signoff/cinnabar_eco2/report.json $(ECO2_FINAL)/cinnabar.gds
	cp $(ECO2_SIGNOFF_LVS_NETLIST) $@

$(ECO2_HANDOFF)/cinnabar_%.spef: $(ECO2_GDS_STAMP) | $(ECO2_HANDOFF_RUN)
	cp $(ECO2_FINAL)/cinnabar_$*.spef $@

# the ECO report: the change's records with each added cell's logic
.PHONY: eco2-report

eco2-report: $(ECO2_STAMP)
	python3 eco/eco_report.py $(ECO2_BUILD) > $(ECO2_BUILD)/eco_report.txt

# the committed picture of the change: its routed and rewired nets over the
# cells
.PHONY: eco2-picture

eco2-picture: $(ECO2_STAMP)
	grep -v -x -e VDD -e VSS $(ECO2_BUILD)/changed_nets.txt > $(ECO2_BUILD)/picture_nets.txt
	area=$$(python3 eco/picture_def.py $(ECO2_FINAL)/cinnabar.def $(ECO2_BUILD)/picture_nets.txt \
	    $(ECO2_BUILD)/picture_nets.def) && \
	    PICTURE_DEF=$(ECO2_BUILD)/picture_nets.def PICTURE_AREA="$$area" PICTURE_PNG=doc/eco_functional.png \
	    QT_QPA_PLATFORM=offscreen FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(ECO2_BUILD) \
	    openroad -exit eco/picture.tcl > $(ECO2_BUILD)/eco_picture.log 2>&1
	test -s doc/eco_functional.png
