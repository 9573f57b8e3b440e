# The grade flow: the RTL synthesized, placed, stitched and routed as a
# first layout, with the flow scripts of flow/g130/ and a grade's
# constraints. The defaults build release 2.2, the 130 MHz grade;
# flow/g118/g118.mk sets the variables of release 1.6, the 118 MHz grade.
# Every stage is stamped with a hash of its inputs.

G130_BUILD ?= build/cinnabar_g130
G130_STAMPS := $(G130_BUILD)/stamps
G130_FINAL := $(G130_BUILD)/final
G130_NETLIST := $(G130_BUILD)/synth/cinnabar.v
G130_SDC := constraints/g130/func.sdc
G130_CONFIG := signoff/cinnabar_g130.toml
G130_EARLY_OUT := build/signoff/g130-early
BACKEND_SRAMS := 512x32,256x32,512x64,256x16
SEALRING := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
G130_MODES := func shift mbist bscan

# both grades' RTL
G130_RTL := $(RTL)
G130_CONSTRAINTS := $(sort $(wildcard constraints/g130/*.sdc)) $(CONSTRAINTS)

# the grade's runs keep to cores of their own beside other work
G130_CPUS ?= 8-11
G130_ROUTE_CPUS ?= 7-14

G130_SYNTH_HASH := $(shell echo '$(TOOL_VERSIONS)' $(call hash,$(G130_RTL) $(G130_CONSTRAINTS) tools/synth.tcl tools/tools.mk) | sha256sum | cut -c1-16)
G130_COMMON := flow/g130/settings.tcl flow/g130/setup.tcl flow/g130/technology.tcl flow/g130/endpoint_slack.tcl
G130_BACKEND_COMMON := $(G130_COMMON) flow/g130/settings_backend.tcl flow/g130/backend_setup.tcl

# stage name, script, stage before; each stamp names a hash of its script,
# the settings it reads and the stamp before it
G130_STAGES := floorplan scan_swap pdn place scan_stitch spares cts route eco finish
g130_previous_floorplan := synth
g130_previous_scan_swap := floorplan
g130_previous_pdn := scan_swap
g130_previous_place := pdn
g130_previous_scan_stitch := place
g130_previous_spares := scan_stitch
g130_previous_cts := spares
g130_previous_route := cts
g130_previous_eco := route
g130_previous_finish := eco
g130_common_floorplan := $(G130_COMMON)
g130_common_scan_swap := $(G130_COMMON)
g130_common_pdn := $(G130_COMMON)
g130_common_place := $(G130_COMMON)
g130_common_scan_stitch := $(G130_COMMON)
g130_common_spares := $(G130_BACKEND_COMMON)
g130_common_cts := $(G130_BACKEND_COMMON)
g130_common_route := $(G130_BACKEND_COMMON)
g130_common_eco := $(G130_BACKEND_COMMON)
g130_common_finish := $(G130_BACKEND_COMMON)

G130_HASH_synth := $(G130_SYNTH_HASH)
$(foreach stage,$(G130_STAGES),$(eval G130_HASH_$(stage) := $$(shell echo $$(G130_HASH_$(g130_previous_$(stage))) \
    $$(call hash,$(g130_common_$(stage)) flow/g130/$(stage).tcl) | sha256sum | cut -c1-16)))
G130_GDS_HASH := $(shell echo $(G130_HASH_finish) $(call hash,flow/gds.py) | sha256sum | cut -c1-16)
$(foreach stage,synth $(G130_STAGES),$(eval G130_STAMP_$(stage) := $(G130_STAMPS)/$(stage)-$(G130_HASH_$(stage))))
G130_GDS_STAMP := $(G130_STAMPS)/gds-$(G130_GDS_HASH)
G130_EQUIV_STAMP := $(G130_STAMPS)/equivalence-$(shell echo $(G130_HASH_scan_stitch) $(call hash,tools/equivalence.yaml) \
    | sha256sum | cut -c1-16)

.PHONY: g130-synth g130-gds g130-equivalence g130-constraints-check g130-constraints-check-fails g130-early g130-ci-flow g130-rtl g130-floorplan-fit-fails \
    $(addprefix g130-,$(G130_STAGES))

g130-synth: $(G130_STAMP_synth)
$(foreach stage,$(G130_STAGES),$(eval g130-$(stage): $(G130_STAMP_$(stage))))
g130-gds: $(G130_GDS_STAMP)

$(G130_STAMPS):
	mkdir -p $@

$(G130_STAMP_synth): private CPUS = $(G130_CPUS)
$(G130_STAMP_synth): | $(G130_STAMPS)
	rm -rf $(G130_BUILD)/synth && mkdir -p $(G130_BUILD)/synth
	$(call synthesize,$(G130_BUILD)/synth,$(G130_SDC),$(G130_RTL))
	rm -f $(G130_STAMPS)/synth-* && touch $@

# layout stage: name; each leaves a picture of its database from the
# backend on
define g130_stage
$(G130_STAMP_$(1)): private CPUS = $(if $(filter route eco,$(1)),$(G130_ROUTE_CPUS),$(G130_CPUS))
$(G130_STAMP_$(1)): | $(G130_STAMP_$(g130_previous_$(1)))
	$$(call place_and_route,flow/g130/$(1).tcl,$(G130_BUILD),$(G130_NETLIST),$(G130_SDC),$(G130_BUILD)/$(1).log)
	$(if $(filter spares cts route eco finish,$(1)),$$(call g130_picture,$(G130_BUILD)/$(if $(filter finish,$(1)),final/cinnabar,$(1)).def,$(G130_BUILD)/$(1).png))
	rm -f $(G130_STAMPS)/$(1)-* && touch $$@
endef
$(foreach stage,$(G130_STAGES),$(eval $(call g130_stage,$(stage))))

g130_picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
    FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(G130_BUILD) $(pinned) openroad -exit flow/g130/picture.tcl \
    > $(basename $(2))_picture.log 2>&1

# GDS: cells, pads and SRAMs streamed in, the kit's seal ring, then fill,
# always in the grade's own build folder, whatever G130_FINAL names
$(G130_GDS_STAMP): | $(G130_STAMP_finish)
	rm -f $(G130_BUILD)/final/cinnabar.gds $(G130_BUILD)/final/cinnabar_merged.gds $(G130_BUILD)/final/cinnabar_sealed.gds
	$(call klayout_batch,flow/gds.py,$(G130_BUILD)/gds_merge.log,step=merge top=cinnabar \
	    sram_sizes=$(BACKEND_SRAMS) def_file=$(G130_BUILD)/final/cinnabar.def out_file=$(G130_BUILD)/final/cinnabar_merged.gds)
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' \
	    $(G130_BUILD)/final/cinnabar.def) && \
	    $(call klayout_batch,$(SEALRING),$(G130_BUILD)/gds_seal.log,width=$$side height=$$side \
	    input=$(G130_BUILD)/final/cinnabar_merged.gds output=$(G130_BUILD)/final/cinnabar_sealed.gds)
	$(call klayout_batch,flow/gds.py,$(G130_BUILD)/gds_fill.log,step=fill top=cinnabar \
	    in_file=$(G130_BUILD)/final/cinnabar_sealed.gds out_file=$(G130_BUILD)/final/cinnabar.gds)
	test -s $(G130_BUILD)/final/cinnabar.gds
	rm -f $(G130_STAMPS)/gds-* && touch $@

# the grade's RTL in one folder, for the checks that read a folder
G130_RTL_DIR := $(G130_BUILD)/rtl
G130_RTL_STAMP := $(G130_STAMPS)/rtl-$(shell echo $(call hash,$(G130_RTL)) | sha256sum | cut -c1-16)

g130-rtl: $(G130_RTL_STAMP)

$(G130_RTL_STAMP): | $(G130_STAMPS)
	rm -rf $(G130_RTL_DIR) $(G130_STAMPS)/rtl-* && mkdir -p $(G130_RTL_DIR)
	cp $(G130_RTL) $(G130_RTL_DIR)/
	touch $@

# the placed netlist, scan chains stitched, against the grade's RTL
$(G130_EQUIV_STAMP): | $(G130_STAMP_scan_stitch)
	rm -rf $(G130_BUILD)/equivalence && mkdir -p $(G130_BUILD)/equivalence/in
	$(call write_reference,$(G130_BUILD)/equivalence/in/ref.v,$(G130_RTL))
	$(call strip_scan_outputs,$(G130_BUILD)/placed.v,$(G130_BUILD)/equivalence/in/net.v)
	cp -r $(G130_BUILD)/synth/stages $(G130_BUILD)/equivalence/in/stages
	$(call equivalence,$(realpath $(G130_BUILD))/equivalence)
	rm -f $(G130_STAMPS)/equivalence-* && touch $@

g130-equivalence: $(G130_EQUIV_STAMP)

# every mode's constraints on the placed design: no unconstrained endpoint,
# no name that matches nothing; and the grade's bounds are the release's
# with the period in place of its figure
g130-constraints-check: $(G130_STAMP_scan_stitch)
	for file in host resets; do \
	    sed -e 's/8\.474/$$grade_period/' constraints/$$file.sdc | cmp -s - constraints/g130/$$file.sdc \
	        || { echo "g130-constraints-check: constraints/g130/$$file.sdc differs from constraints/$$file.sdc beyond the period"; exit 1; }; done
	for mode in $(G130_MODES); do \
	    $(call place_and_route,flow/g130/check.tcl,$(G130_BUILD),$(G130_NETLIST),$(dir $(G130_SDC))$$mode.sdc,$(G130_BUILD)/check_$$mode.log) \
	        || { echo "g130-constraints-check: $$mode failed, see $(G130_BUILD)/check_$$mode.log"; exit 1; }; \
	    if grep -E 'STA-0(36[0-9]|47[0-9])' $(G130_BUILD)/check_$$mode.log; then \
	        echo "g130-constraints-check: $$mode names objects that do not exist"; exit 1; fi; \
	done

# the placed-timing bound must reject the same placement timed at 6.5 ns
g130-constraints-check-fails: $(G130_STAMP_scan_stitch)
	mkdir -p $(G130_BUILD)/trial
	sed -e 's|^source constraints/g130/period.sdc$$|set grade_period 6.5|' constraints/g130/func.sdc \
	    > $(G130_BUILD)/trial/func_6p5.sdc
	grep -q '^set grade_period 6.5$$' $(G130_BUILD)/trial/func_6p5.sdc
	! $(call place_and_route,flow/g130/check.tcl,$(G130_BUILD),$(G130_NETLIST),$(G130_BUILD)/trial/func_6p5.sdc,$(G130_BUILD)/check_fails.log)
	grep -q 'misses setup by .* over 10% of 6.5' $(G130_BUILD)/check_fails.log

g130-early: $(G130_STAMP_scan_stitch)
	signoff run $(G130_CONFIG) --early $(G130_BUILD)/placed.def --out $(G130_EARLY_OUT)

# The floorplan stops when the die is too small: on a die of 2,100 um the
# pads do not fit, on one of 2,200 um the core is narrower than the macro
# plan, and with the placer's density at 20% the cells need more than it of
# the free area.
G130_FIT_TRIAL := $(G130_BUILD)/trial/fit
g130-floorplan-fit-fails: $(G130_STAMP_synth)
	rm -rf $(G130_FIT_TRIAL) && mkdir -p $(G130_FIT_TRIAL)/pads $(G130_FIT_TRIAL)/die $(G130_FIT_TRIAL)/density
	! FORCE_NAME=die_side FORCE_VALUE=2100.0 $(call place_and_route,tests/cases/bad_floorplan_g130/force_setting.tcl,$(G130_FIT_TRIAL)/pads,$(G130_NETLIST),$(G130_SDC),$(G130_FIT_TRIAL)/pads.log)
	grep -q 'die_side held at 2100.0' $(G130_FIT_TRIAL)/pads.log
	grep -q 'floorplan: the die of 2100.0 um is narrower than the 2160.0 um that the pads need' $(G130_FIT_TRIAL)/pads.log
	! FORCE_NAME=die_side FORCE_VALUE=2200.0 $(call place_and_route,tests/cases/bad_floorplan_g130/force_setting.tcl,$(G130_FIT_TRIAL)/die,$(G130_NETLIST),$(G130_SDC),$(G130_FIT_TRIAL)/die.log)
	grep -q 'die_side held at 2200.0' $(G130_FIT_TRIAL)/die.log
	grep -q 'floorplan: the netlist does not fit: the core is narrower than the macro plan' $(G130_FIT_TRIAL)/die.log
	! FORCE_NAME=place_density FORCE_VALUE=0.2 $(call place_and_route,tests/cases/bad_floorplan_g130/force_setting.tcl,$(G130_FIT_TRIAL)/density,$(G130_NETLIST),$(G130_SDC),$(G130_FIT_TRIAL)/density.log)
	grep -q 'place_density held at 0.2' $(G130_FIT_TRIAL)/density.log
	grep -q "floorplan: the netlist does not fit: its cells need more than the placer's density" $(G130_FIT_TRIAL)/density.log
	for trial in pads die density; do test ! -e $(G130_FIT_TRIAL)/$$trial/floorplan.odb; done
	@echo "g130-floorplan-fit-fails: the three bad floorplans stopped, as expected"

# the placed layout's pad map against release 1.5's, and the comparison
# seen to fail on a moved pad (scripts/g130_checks.mk)
g130-ci-flow: g130-constraints-check g130-constraints-check-fails g130-equivalence g130-early g130-rtl \
    g130-floorplan-fit-fails
	$(MAKE) g130-pad-map-placed g130-pad-map-selftest

# the small picture of the grade's final layout that the README shows
G130_LAYOUT_PNG := doc/layout_g130.png
g130-layout-picture: $(G130_STAMP_finish)
	PICTURE_DEF=$(G130_FINAL)/cinnabar.def PICTURE_PNG=$(G130_LAYOUT_PNG) PICTURE_RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(G130_BUILD) \
	    openroad -exit flow/g130/picture.tcl > $(G130_BUILD)/layout_picture.log 2>&1

.PHONY: g130-layout-picture

# each SRAM's read data and the registers that take it, on the placement
g130-macro-report: $(G130_STAMP_scan_stitch)
	$(call place_and_route,flow/g130/macro_report.tcl,$(G130_BUILD),$(G130_NETLIST),$(G130_SDC),$(G130_BUILD)/macro_report.log)
	cat $(G130_BUILD)/macro_report.txt

.PHONY: g130-macro-report
