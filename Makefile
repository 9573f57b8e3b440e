include tools/tools.mk
include scripts/own.mk
include scripts/bscan.mk
include scripts/bist.mk

BUILD := build/cinnabar
STAMPS := $(BUILD)/stamps
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
MODES := func shift mbist bscan
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(BUILD)/synth/cinnabar.v

# A stage is redone when the content of its inputs or the tools' versions
# change: its stamp is named after a hash of its own inputs and of the stamp
# of the stage before it.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_HASH := $(shell echo '$(TOOL_VERSIONS)' $(call hash,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk) | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(shell echo $(SYNTH_HASH) $(call hash,flow/settings.tcl flow/setup.tcl flow/floorplan.tcl) | sha256sum | cut -c1-16)
SWAP_HASH := $(shell echo $(FLOORPLAN_HASH) $(call hash,flow/scan_swap.tcl) | sha256sum | cut -c1-16)
PDN_HASH := $(shell echo $(SWAP_HASH) $(call hash,flow/pdn.tcl) | sha256sum | cut -c1-16)
PLACE_HASH := $(shell echo $(PDN_HASH) $(call hash,flow/place.tcl) | sha256sum | cut -c1-16)
STITCH_HASH := $(shell echo $(PLACE_HASH) $(call hash,flow/scan_stitch.tcl) | sha256sum | cut -c1-16)
EQUIV_HASH := $(shell echo $(STITCH_HASH) $(call hash,tools/equivalence.yaml) | sha256sum | cut -c1-16)

SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
SWAP_STAMP := $(STAMPS)/scan_swap-$(SWAP_HASH)
PDN_STAMP := $(STAMPS)/pdn-$(PDN_HASH)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_HASH)
STITCH_STAMP := $(STAMPS)/scan_stitch-$(STITCH_HASH)
EQUIV_STAMP := $(STAMPS)/equivalence-$(EQUIV_HASH)

ci model-test bench-check: export TMPDIR := /tmp

.PHONY: ci model-test bench-check synth floorplan scan_swap pdn place scan_stitch equivalence constraints-check \
    floorplan-check floorplan-check-fails early picture ci-flow clean-flow

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
scan_swap: $(SWAP_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)
scan_stitch: $(STITCH_STAMP)
equivalence: $(EQUIV_STAMP)

$(STAMPS):
	mkdir -p $@

$(SYNTH_STAMP): | $(STAMPS)
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(SDC),$(RTL))
	rm -f $(STAMPS)/synth-* && touch $@

# layout stage: stamp, stage before, script
define layout_stage
$(1): | $(2)
	$$(call place_and_route,$(3),$(BUILD),$(NETLIST),$(SDC),$(BUILD)/$(notdir $(basename $(3))).log)
	rm -f $(STAMPS)/$(notdir $(basename $(3)))-* && touch $$@
endef
$(eval $(call layout_stage,$(FLOORPLAN_STAMP),$(SYNTH_STAMP),flow/floorplan.tcl))
$(eval $(call layout_stage,$(SWAP_STAMP),$(FLOORPLAN_STAMP),flow/scan_swap.tcl))
$(eval $(call layout_stage,$(PDN_STAMP),$(SWAP_STAMP),flow/pdn.tcl))
$(eval $(call layout_stage,$(PLACE_STAMP),$(PDN_STAMP),flow/place.tcl))
$(eval $(call layout_stage,$(STITCH_STAMP),$(PLACE_STAMP),flow/scan_stitch.tcl))

# the placed netlist, scan chains stitched, against the RTL
$(EQUIV_STAMP): | $(STITCH_STAMP)
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	$(call write_reference,$(BUILD)/equivalence/in/ref.v,$(RTL))
	$(call strip_scan_outputs,$(BUILD)/placed.v,$(BUILD)/equivalence/in/net.v)
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call equivalence,$(realpath $(BUILD))/equivalence)
	rm -f $(STAMPS)/equivalence-* && touch $@

# the synthesized netlist against the RTL as it stood before the BIST collar
# moved into a module of its own, the one change of that commit
FROZEN_RTL_COMMIT := 017e617
FROZEN := $(BUILD)/equivalence_frozen

equivalence-frozen: $(SYNTH_STAMP)
	rm -rf $(FROZEN) && mkdir -p $(FROZEN)/in/rtl
	for file in $$(git show $(FROZEN_RTL_COMMIT):design.json | python3 -c \
	        'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
	    git show $(FROZEN_RTL_COMMIT):$$file > $(FROZEN)/in/rtl/$$(basename $$file) || exit 1; done
	$(call write_full_reference,$(FROZEN)/in/ref.v,$(FROZEN)/in/rtl/*.sv)
	cp $(NETLIST) $(FROZEN)/in/net.v
	cp -r $(BUILD)/synth/stages $(FROZEN)/in/stages
	$(call equivalence,$(realpath $(BUILD))/equivalence_frozen)

.PHONY: equivalence-frozen

# every mode's constraints on the placed design: no unconstrained endpoint,
# no name that matches nothing, every supply connected
constraints-check: $(STITCH_STAMP)
	for mode in $(MODES); do \
	    $(call place_and_route,flow/check.tcl,$(BUILD),$(NETLIST),constraints/$$mode.sdc,$(BUILD)/check_$$mode.log) \
	        || { echo "constraints-check: $$mode failed, see $(BUILD)/check_$$mode.log"; exit 1; }; \
	    if grep -E 'STA-0(36[0-9]|47[0-9])' $(BUILD)/check_$$mode.log; then \
	        echo "constraints-check: $$mode names objects that do not exist"; exit 1; fi; \
	done

floorplan-check: $(STITCH_STAMP)
	python3 scripts/check_floorplan.py $(BUILD)/placed.def flow/settings.tcl

# the check must reject a layout whose macro faces another macro's back
floorplan-check-fails:
	python3 scripts/check_floorplan.py tests/cases/bad_floorplan/placed.def flow/settings.tcl \
	    > $(BUILD)/bad_floorplan.log; test $$? -eq 1
	grep -q 'FAIL: pins of .*u_replica/u_macro face' $(BUILD)/bad_floorplan.log

early: $(STITCH_STAMP)
	signoff run signoff/cinnabar.toml --early $(BUILD)/placed.def

picture: $(STITCH_STAMP)
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(BUILD) openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

ci-flow: constraints-check floorplan-check floorplan-check-fails equivalence early

clean-flow:
	rm -rf $(BUILD)

# layout stages after the stitched placement
include flow/backend.mk
include flow/handoff.mk
include eco/eco.mk
include eco/scan_out_test.mk
include eco/eco2.mk
include eco/r15.mk
include flow/g130/g130.mk
include scripts/g130_bench.mk
include scripts/pin_rules.mk
include scripts/g130_checks.mk

# continuous integration: the README's test command
ci: model-test bench-check ci-flow g130-ci-flow own-selftest own-fourstate bist-selftest eco-mask-diff-selftest \
    g130-pin-rules g130-pin-rules-before

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# the bench, coverage and mutants of release 2.0, the 130 MHz grade
bench-check: $(R15_TB_STAMP) $(R15_CASES_STAMP)
	signoff run signoff/cinnabar_g130.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# the whole sign-off from a clean checkout: layout to GDS, the sign-off
# command, then the project's own checks and the simulations of the final
# netlist on the same views. SIGNOFF_FLAGS=--record renews the recorded
# figures, and --release applies the release bars.
SIGNOFF_FLAGS ?=
FINAL_SIMULATIONS := final-bscan final-bscan-sdf final-bist final-bist-sdf bscan-selftest bist-sdf-selftest

# release 2.0, the 130 MHz grade, alone: every own check and final-netlist
# simulation at 7.692 ns, and the kit's extra DRC rules
signoff: $(G130_GDS_STAMP) $(G130_RTL_STAMP) $(R15_TB_STAMP) $(R15_CASES_STAMP)
	status=0; signoff run signoff/cinnabar_g130.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) -k -j2 g130-own-checks g130-final-simulations || status=1; \
	    $(MAKE) -k drc-extra-g130 || status=1; exit $$status

# Releases 1.3 to 1.5, rebuilt and judged as in run R027. The three
# configurations run one after the other: a whole sign-off of this layout
# keeps every core of the machine busy (11 GB of memory at its peak in run
# R026), and one whole sign-off runs at a time.
signoff-r15: $(GDS_STAMP) $(ECO_GDS_STAMP) $(ECO2_GDS_STAMP) $(R15_RTL_STAMP) $(R15_TB_STAMP) $(R15_CASES_STAMP)
	status=0; signoff run signoff/cinnabar.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) -k own-checks || status=1; \
	    $(MAKE) -k $(FINAL_SIMULATIONS) || status=1; \
	    signoff run signoff/cinnabar_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) -k -j2 eco-own-checks eco-final-simulations || status=1; \
	    signoff run signoff/cinnabar_eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) -k -j2 eco2-own-checks eco2-final-simulations || status=1; \
	    $(MAKE) -k eco2-plan-proof eco2-report || status=1; \
	    $(MAKE) -k drc-extra-eco2 || status=1; exit $$status

.PHONY: signoff signoff-r15

# the kit's extra DRC rules, which the configuration leaves out as a release
# does at this size, once on the final GDS in a folder of their own
drc-extra: $(GDS_STAMP)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cinnabar.common.toml \
	    > $(BUILD)/cinnabar-extra-drc.common.toml
	grep -q '^extra_rules = true$$' $(BUILD)/cinnabar-extra-drc.common.toml
	sed -e 's|signoff/cinnabar.common.toml|$(BUILD)/cinnabar-extra-drc.common.toml|' \
	    -e 's|^include = .*|&\nname = "cinnabar"|' signoff/cinnabar.toml > $(BUILD)/cinnabar-extra-drc.toml
	grep -q 'cinnabar-extra-drc.common.toml' $(BUILD)/cinnabar-extra-drc.toml
	signoff run $(BUILD)/cinnabar-extra-drc.toml -D build=$(BUILD) --only drc --out build/signoff/drc-extra

.PHONY: drc-extra

# the small layout picture that the README shows, from the final DEF
layout-picture: $(FINISH_STAMP)
	PICTURE_DEF=$(BUILD)/final/cinnabar.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(BUILD) \
	    openroad -exit flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1

.PHONY: layout-picture
