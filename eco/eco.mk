# release 1.4: metal-only change on the release 1.3 layout, which gates each
# scan_out boundary cell's chain input with test_mode through a spare cell

ECO_BUILD := build/cinnabar_eco
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SCRIPTS := eco/settings.tcl eco/scan_out.tcl eco/splice_def.py eco/load.tcl eco/finish.tcl tools/eco.tcl

ECO_HASH := $(shell echo $(GDS_HASH) $(call hash,$(ECO_SCRIPTS)) | sha256sum | cut -c1-16)
ECO_GDS_HASH := $(shell echo $(ECO_HASH) $(call hash,flow/gds.py eco/gds_patch.py) | sha256sum | cut -c1-16)
ECO_STAMP := $(ECO_STAMPS)/scan_out-$(ECO_HASH)
ECO_GDS_STAMP := $(ECO_STAMPS)/gds-$(ECO_GDS_HASH)

.PHONY: eco-scan-out eco-gds

eco-scan-out: $(ECO_STAMP)
eco-gds: $(ECO_GDS_STAMP)

# spares reconnected and the changed nets routed in a scratch session, then
# spliced into the release DEF, whose other lines stay as they are
$(ECO_STAMP): private CPUS = 0-7
$(ECO_STAMP): | $(GDS_STAMP)
	rm -rf $(ECO_BUILD) && mkdir -p $(ECO_FINAL) $(ECO_STAMPS)
	ECO_START_DEF=$(FINAL)/cinnabar.def \
	    $(call place_and_route,eco/scan_out.tcl,$(ECO_BUILD),$(NETLIST),$(SDC),$(ECO_BUILD)/scan_out.log)
	python3 eco/splice_def.py $(FINAL)/cinnabar.def $(ECO_BUILD)/scan_out_routed.def \
	    $(ECO_BUILD)/changed_nets.txt $(ECO_FINAL)/cinnabar.def > $(ECO_BUILD)/splice.log
	$(call place_and_route,eco/load.tcl,$(ECO_BUILD),$(NETLIST),$(SDC),$(ECO_BUILD)/load.log)
	$(call place_and_route,eco/finish.tcl,$(ECO_BUILD),$(NETLIST),$(SDC),$(ECO_BUILD)/finish.log)
	$(call backend_picture,$(ECO_FINAL)/cinnabar.def,$(ECO_BUILD)/finish.png)
	touch $@

# the release GDS with the differences of the two merged layouts, and metal
# fill redone around them
$(ECO_GDS_STAMP): | $(ECO_STAMP)
	rm -f $(ECO_FINAL)/cinnabar_merged.gds $(ECO_FINAL)/cinnabar.gds
	$(call klayout_batch,flow/gds.py,$(ECO_BUILD)/gds_merge.log,step=merge top=cinnabar \
	    sram_sizes=$(BACKEND_SRAMS) def_file=$(ECO_FINAL)/cinnabar.def out_file=$(ECO_FINAL)/cinnabar_merged.gds)
	$(call klayout_batch,eco/gds_patch.py,$(ECO_BUILD)/gds_patch.log,top=cinnabar \
	    release_gds=$(FINAL)/cinnabar.gds release_merged=$(FINAL)/cinnabar_merged.gds \
	    change_merged=$(ECO_FINAL)/cinnabar_merged.gds out_file=$(ECO_FINAL)/cinnabar.gds)
	test -s $(ECO_FINAL)/cinnabar.gds
	rm -f $(ECO_STAMPS)/gds-* && touch $@

# masks against release 1.3: only these layers may differ (Metal2, Via1,
# Via2, Metal3, Via3, Metal4, and the fill of the three metals)
ECO_MASK_LAYERS := 10/0,10/22,19/0,29/0,30/0,30/22,49/0,50/0,50/22

.PHONY: eco-mask-diff eco-mask-diff-selftest

eco-mask-diff: $(ECO_GDS_STAMP)
	$(call klayout_batch,eco/mask_diff.py,$(ECO_BUILD)/mask_diff.log,top=cinnabar \
	    before=$(FINAL)/cinnabar.gds after=$(ECO_FINAL)/cinnabar.gds allowed=$(ECO_MASK_LAYERS)); \
	    status=$$?; grep -v ' same$$' $(ECO_BUILD)/mask_diff.log; exit $$status

# the comparison must fail on a layer outside the list and pass with it listed
eco-mask-diff-selftest:
	rm -rf build/mask_diff_selftest && mkdir -p build/mask_diff_selftest
	$(call klayout_batch,tests/cases/bad_mask_diff/make_gds.py,build/mask_diff_selftest/make.log,out=build/mask_diff_selftest)
	! $(call klayout_batch,eco/mask_diff.py,build/mask_diff_selftest/bad.log,top=case \
	    before=build/mask_diff_selftest/before.gds after=build/mask_diff_selftest/after.gds allowed=10/0)
	grep -q 'FAIL layers outside the change differ: 67/0$$' build/mask_diff_selftest/bad.log
	$(call klayout_batch,eco/mask_diff.py,build/mask_diff_selftest/good.log,top=case \
	    before=build/mask_diff_selftest/before.gds after=build/mask_diff_selftest/after.gds allowed=10/0$(comma)67/0)
	grep -q '^mask_diff: PASS' build/mask_diff_selftest/good.log
	grep -q '^mask_diff: layer 30/0 same' build/mask_diff_selftest/good.log
	@echo "eco-mask-diff-selftest: fails on an unlisted layer, passes when listed, takes a split wire as no change"

# the own checks and final-netlist simulations on the changed layout, each
# in folders of its own
ECO_CHECK_VARIABLES := OWN=build/own_eco OWN_FINAL=$(ECO_FINAL) \
    OWN_SIGNOFF_POWER=build/signoff/cinnabar_eco1/power/instances.tsv \
    FINAL_DIR=$(ECO_FINAL) FINAL_SDF_DIR=build/final_sim_eco/sdf BIST_OUT=build/bist_eco \
    BSCAN_OUT=build/bscan_eco BSCAN_HANDOFF=$(ECO_BUILD)/handoff

.PHONY: eco-own-checks eco-final-simulations

eco-own-checks: $(ECO_GDS_STAMP)
	$(MAKE) -k own-checks $(ECO_CHECK_VARIABLES)

eco-final-simulations: $(ECO_GDS_STAMP)
	status=0; $(MAKE) -k $(FINAL_SIMULATIONS) $(ECO_CHECK_VARIABLES) || status=1; \
	    $(MAKE) -k -j2 eco-scan-out-test eco-scan-out-test-release || status=1; \
	    $(MAKE) -k eco-mask-diff eco-mask-diff-selftest || status=1; exit $$status

# hand-off views of the changed layout
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_RUN := $(ECO_HANDOFF)/run
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF)/cinnabar.lef $(ECO_HANDOFF)/cinnabar.cdl \
    $(foreach mode,$(MODES),$(ECO_HANDOFF)/cinnabar_$(mode).sdc)
ECO_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/cinnabar_$(corner).lib)
ECO_HANDOFF_COPIES := $(ECO_HANDOFF)/cinnabar.v $(ECO_HANDOFF)/cinnabar.gds $(ECO_HANDOFF)/cinnabar_lvs.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/cinnabar_$(corner).spef)
ECO_SIGNOFF_LVS_NETLIST := build/signoff/cinnabar_eco1/layout/final.pg.v

.PHONY: handoff-eco

handoff-eco: $(ECO_HANDOFF_VIEWS) $(ECO_HANDOFF_MODELS) $(ECO_HANDOFF_COPIES)
	$(MAKE) bsdl $(ECO_CHECK_VARIABLES)
	cmp -s $(ECO_HANDOFF_RUN)/pad_map.rst doc/pad_map.rst || \
	    { echo "handoff-eco: doc/pad_map.rst differs from the changed layout"; exit 1; }

$(ECO_HANDOFF_RUN):
	mkdir -p $@

$(ECO_HANDOFF_VIEWS) &: $(ECO_GDS_STAMP) flow/handoff.tcl $(CONSTRAINTS) | $(ECO_HANDOFF_RUN)
	rm -f $(ECO_HANDOFF_VIEWS)
	HANDOFF_CORNER= HANDOFF_MODES="$(MODES)" \
	    $(call place_and_route,flow/handoff.tcl,$(ECO_BUILD),$(NETLIST),$(SDC),$(ECO_HANDOFF_RUN)/views.log)
	for view in $(ECO_HANDOFF_VIEWS); do test -s $$view || { echo "handoff-eco: $$view not written"; exit 1; }; done

$(ECO_HANDOFF)/cinnabar_%.lib: $(ECO_HANDOFF)/cinnabar_func.sdc $(ECO_GDS_STAMP) flow/handoff.tcl | $(ECO_HANDOFF_RUN)
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_MODES= \
	    $(call place_and_route,flow/handoff.tcl,$(ECO_BUILD),$(NETLIST),$(SDC),$(ECO_HANDOFF_RUN)/model_$*.log)
	test -s $@

$(ECO_HANDOFF)/cinnabar.v $(ECO_HANDOFF)/cinnabar.gds: $(ECO_HANDOFF)/%: $(ECO_GDS_STAMP) | $(ECO_HANDOFF_RUN)
	cp $(ECO_FINAL)/$* $@

$(ECO_HANDOFF)/cinnabar_lvs.v: $(ECO_GDS_STAMP) | $(ECO_HANDOFF_RUN)
	test -s $(ECO_SIGNOFF_LVS_NETLIST) || { echo "handoff-eco: no LVS netlist, run make signoff first"; exit 1; }
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if inputs.get(sys.argv[2]) == digest else "handoff-eco: the last sign-off run read another layout")' \
	    build/signoff/cinnabar_eco1/report.json $(ECO_FINAL)/cinnabar.gds
	cp $(ECO_SIGNOFF_LVS_NETLIST) $@

$(ECO_HANDOFF)/cinnabar_%.spef: $(ECO_GDS_STAMP) | $(ECO_HANDOFF_RUN)
	cp $(ECO_FINAL)/cinnabar_$*.spef $@

# the committed picture of the change: its fourteen nets over the cells
.PHONY: eco-picture

eco-picture: $(ECO_STAMP)
	area=$$(python3 eco/picture_def.py $(ECO_FINAL)/cinnabar.def $(ECO_BUILD)/changed_nets.txt \
	    $(ECO_BUILD)/picture_nets.def) && \
	    PICTURE_DEF=$(ECO_BUILD)/picture_nets.def PICTURE_AREA="$$area" PICTURE_PNG=doc/eco_scan_out.png \
	    QT_QPA_PLATFORM=offscreen FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(ECO_BUILD) \
	    openroad -exit eco/picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1
	test -s doc/eco_scan_out.png

# the kit's extra DRC rules on the changed GDS, as make drc-extra does for
# the release layout
.PHONY: drc-extra-eco

drc-extra-eco: $(ECO_GDS_STAMP)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cinnabar.common.toml \
	    > $(ECO_BUILD)/cinnabar-extra-drc.common.toml
	grep -q '^extra_rules = true$$' $(ECO_BUILD)/cinnabar-extra-drc.common.toml
	sed -e 's|signoff/cinnabar.common.toml|$(ECO_BUILD)/cinnabar-extra-drc.common.toml|' \
	    -e 's|^include = .*|&\nname = "cinnabar_eco1"|' signoff/cinnabar_eco1.toml > $(ECO_BUILD)/cinnabar-extra-drc.toml
	grep -q 'cinnabar-extra-drc.common.toml' $(ECO_BUILD)/cinnabar-extra-drc.toml
	signoff run $(ECO_BUILD)/cinnabar-extra-drc.toml --only drc --out build/signoff/drc-extra-eco
