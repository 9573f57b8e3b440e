# The grade's layout, its stamp and its RTL folder come from
# flow/g130/g130.mk, and the defaults below stand in only where that file is
# not read. The checks judge the layout as it was built and never start its
# build: with the folders set on the command line, the layout's own rules
# would write into them.

ifndef G130_BUILD
G130_BUILD := build/cinnabar_g130
endif
ifndef G130_FINAL
G130_FINAL := $(G130_BUILD)/final
endif
ifndef G130_GDS_STAMP
G130_GDS_STAMP := $(G130_FINAL)/cinnabar.gds
endif
ifndef G130_RTL_DIR
G130_RTL_DIR := $(G130_BUILD)/rtl
endif
ifndef G130_RTL_STAMP
G130_RTL_STAMP := $(G130_RTL_DIR)/rlp_tap.sv
endif

# the period as the grade's constraints set it, once: the 130 MHz grade's
# grade_period, or the 118 MHz grade's clk_period in its func mode
G130_SDC_DIR := constraints/g130
G130_PERIOD_SDC := $(G130_SDC_DIR)/period.sdc
G130_PERIOD_NS = $(shell awk '$$1 == "set" && ($$2 == "grade_period" || $$2 == "clk_period") \
    && $$3 ~ /^[0-9]+\.[0-9]+$$/ {print $$3; exit}' $(G130_PERIOD_SDC) 2>/dev/null)
G130_DESIGN := designs/cinnabar_g130.json
G130_CONFIG ?= signoff/cinnabar_g130.toml
G130_NAME := cinnabar_g130
G130_SIGNOFF ?= build/signoff/cinnabar_g130

# output folders
G130_OWN ?= build/own_g130
G130_FINAL_SIM ?= build/final_sim_g130
G130_BIST ?= build/bist_g130
G130_BSCAN ?= build/bscan_g130
G130_SCAN_OUT ?= build/scan_out_g130
G130_DRC_OUT ?= build/signoff/drc-extra-g130
G130_HANDOFF := $(G130_BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# placed layout and settings for the floorplan check, as the release's CI flow
G130_PLACED_DEF ?= $(G130_BUILD)/placed.def
G130_SETTINGS ?= flow/g130/settings.tcl

# the release's own checks and simulations pointed at the grade: its layout,
# constraints and period, release 1.5's bench, and the grade's RTL where a
# script reads an RTL folder
G130_CHECK_VARIABLES = OWN=$(G130_OWN) OWN_FINAL=$(G130_FINAL) OWN_SDC_DIR=$(G130_SDC_DIR) \
    OWN_DESIGN=$(G130_DESIGN) OWN_CLK_PERIOD_NS=$(G130_PERIOD_NS) OWN_IDLE_BOUND_MW=3.0 \
    OWN_SIGNOFF_POWER=$(G130_SIGNOFF)/power/instances.tsv \
    FINAL_DIR=$(G130_FINAL) FINAL_SDF_DIR=$(G130_FINAL_SIM)/sdf FINAL_SDF_SDC=$(G130_SDC_DIR)/func.sdc \
    BIST_OUT=$(G130_BIST) BIST_TB=$(R15_TB_DIR) BIST_RTL=$(G130_RTL_DIR) BIST_PERIOD_NS=$(G130_PERIOD_NS) \
    BSCAN_OUT=$(G130_BSCAN) BSCAN_HANDOFF=$(G130_HANDOFF) BSCAN_RTL=$(G130_RTL_DIR) \
    BSCAN_PERIOD_NS=$(G130_PERIOD_NS)

.PHONY: g130-inputs g130-own-checks g130-floorplan-check g130-pad-map-check g130-pad-map-selftest g130-pad-map-placed g130-final-simulations g130-scan-out-test \
    drc-extra-g130 handoff-g130

# finished layout, RTL folder and release 1.5's bench
g130-inputs:
	for input in $(G130_GDS_STAMP) $(G130_RTL_STAMP); do test -e $$input \
	    || { echo "g130: no $$input, build the grade's layout and RTL folder first (make g130-gds g130-rtl)"; exit 1; }; done
	$(MAKE) r15-tb r15-cases
	echo "$(G130_PERIOD_NS)" | grep -q -x '[0-9]*\.[0-9]*' \
	    || { echo "g130: $(G130_PERIOD_SDC) sets no period"; exit 1; }
	@echo "g130: clk period $(G130_PERIOD_NS) ns from $(G130_PERIOD_SDC)"

g130-own-checks: g130-inputs
	status=0; $(MAKE) -k own-checks $(G130_CHECK_VARIABLES) || status=1; \
	    $(MAKE) g130-floorplan-check || status=1; \
	    $(MAKE) g130-pad-map-check || status=1; \
	    $(MAKE) g130-pad-map-selftest || status=1; exit $$status

# the pad map and BSDL written from the grade's layout, against release
# 1.5's pad map: the same pads, order, cells and boundary cells, and the
# same places of every pad and bond pad, to the nanometre
g130_compare_pad_map = cmp -s $(1) doc/pad_map.rst || \
    { diff $(1) doc/pad_map.rst | head -8; \
      echo "$(2): FAIL the grade's pad map differs from doc/pad_map.rst"; exit 1; }
# the pad map of any DEF of the grade whose pads and bond pads are placed
g130_pad_map = mkdir -p $(2) && $(BSCAN_PYTHON) scripts/pad_map.py $(1) $(BSCAN_PAD_LEFS) \
    --liberty $(BSCAN_PAD_LIBERTY) --board-sdc constraints/board.sdc --rtl $(G130_RTL_DIR) \
    --interface doc/interface.rst --csv $(2)/pad_map.csv --bsdl $(2)/cinnabar.bsdl --rst $(2)/pad_map.rst

g130-pad-map-check:
	$(MAKE) bsdl $(G130_CHECK_VARIABLES)
	$(call g130_compare_pad_map,$(G130_HANDOFF)/run/pad_map.rst,g130-pad-map-check)
	@echo "g130-pad-map-check: PASS"

# the comparison fails on a pad moved by one pad site (1 um) along its side,
# and names that pad's line alone; the layout is the placed one, whose pads
# and bond pads are the final layout's
G130_PAD_MAP_SELFTEST := $(G130_OWN)/pad_map_selftest
g130-pad-map-selftest:
	test -e $(G130_PLACED_DEF) && test -e $(G130_RTL_STAMP) \
	    || { echo "g130-pad-map-selftest: no placed layout or RTL folder of the grade"; exit 1; }
	rm -rf $(G130_PAD_MAP_SELFTEST) && mkdir -p $(G130_PAD_MAP_SELFTEST)
	$(BSCAN_PYTHON) tests/cases/bad_pad_map/move_pad.py $(G130_PLACED_DEF) $(G130_PAD_MAP_SELFTEST)/moved.def u_pad_clk/u_io
	$(call g130_pad_map,$(G130_PAD_MAP_SELFTEST)/moved.def,$(G130_PAD_MAP_SELFTEST))
	if ( $(call g130_compare_pad_map,$(G130_PAD_MAP_SELFTEST)/pad_map.rst,moved pad) ) \
	    > $(G130_PAD_MAP_SELFTEST)/compare.log 2>&1; then \
	    cat $(G130_PAD_MAP_SELFTEST)/compare.log; \
	    echo "g130-pad-map-selftest: FAIL a pad moved by 1 um passed the comparison"; exit 1; fi
	cat $(G130_PAD_MAP_SELFTEST)/compare.log
	test "$$(grep -c '^[<>] ' $(G130_PAD_MAP_SELFTEST)/compare.log)" = 2 \
	    && grep -q '^< .*u_pad_clk/u_io, sg13g2_IOPadIn, clk, input, 1373\.000, 230\.000, 1372\.000, 105\.000,' \
	        $(G130_PAD_MAP_SELFTEST)/compare.log \
	    || { echo "g130-pad-map-selftest: FAIL the comparison did not name the moved pad alone"; exit 1; }
	@echo "g130-pad-map-selftest: the moved pad failed the comparison, as expected"

# the placed layout's pad map, in the CI flow: the pads and bond pads are
# placed with the floorplan and do not move after it
G130_PAD_MAP_PLACED := $(G130_OWN)/pad_map_placed
g130-pad-map-placed:
	test -e $(G130_PLACED_DEF) && test -e $(G130_RTL_STAMP) \
	    || { echo "g130-pad-map-placed: no placed layout or RTL folder of the grade"; exit 1; }
	rm -rf $(G130_PAD_MAP_PLACED)
	$(call g130_pad_map,$(G130_PLACED_DEF),$(G130_PAD_MAP_PLACED))
	$(call g130_compare_pad_map,$(G130_PAD_MAP_PLACED)/pad_map.rst,g130-pad-map-placed)
	@echo "g130-pad-map-placed: PASS"

g130-floorplan-check:
	$(OWN_PYTHON) scripts/check_floorplan.py $(G130_PLACED_DEF) $(G130_SETTINGS)

g130-final-simulations: g130-inputs
	status=0; $(MAKE) -k $(FINAL_SIMULATIONS) $(G130_CHECK_VARIABLES) || status=1; \
	    $(MAKE) g130-scan-out-test || status=1; exit $$status

# scan_out stays 0 in functional mode, on the copy of release 1.5's bench
# with the scan_out check. The script takes the workload's plusargs from the
# grade's design file, so the grade's period goes in through the simulator
# command, and the run must show it on its command line.
g130-scan-out-test: g130-inputs $(ECO_TEST_BENCH)
	grep -q 'value$$plusargs("period_ns=' $(ECO_TEST_BENCH)
	mkdir -p $(G130_SCAN_OUT)
	SIM_RUN='$(SIM_RUN) +period_ns=$(G130_PERIOD_NS)' $(ECO_TEST_PYTHON) eco/scan_out_test.py $(G130_FINAL)/cinnabar.v \
	    --bench $(ECO_TEST_BENCH) --design $(G130_DESIGN) --out $(G130_SCAN_OUT) --expect pass --timeout $(ECO_TEST_TIMEOUT) \
	    > $(G130_SCAN_OUT)/run.log 2>&1; status=$$?; cat $(G130_SCAN_OUT)/run.log; \
	    grep -q -e '^scan_out_test: .* +period_ns=$(G130_PERIOD_NS) ' $(G130_SCAN_OUT)/run.log \
	        || { echo "g130-scan-out-test: the run was not at $(G130_PERIOD_NS) ns"; exit 1; }; exit $$status

# the kit's extra DRC rules on the grade's GDS
drc-extra-g130: g130-inputs
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cinnabar.common.toml \
	    > $(G130_BUILD)/cinnabar-extra-drc.common.toml
	grep -q '^extra_rules = true$$' $(G130_BUILD)/cinnabar-extra-drc.common.toml
	sed -e 's|signoff/cinnabar.common.toml|$(G130_BUILD)/cinnabar-extra-drc.common.toml|' \
	    -e 's|^include = .*|&\nname = "$(G130_NAME)"|' $(G130_CONFIG) > $(G130_BUILD)/cinnabar-extra-drc.toml
	grep -q 'cinnabar-extra-drc.common.toml' $(G130_BUILD)/cinnabar-extra-drc.toml
	signoff run $(G130_BUILD)/cinnabar-extra-drc.toml -D build=$(G130_BUILD) --only drc --out $(G130_DRC_OUT)

# hand-off views of the grade; flow/handoff.tcl reads every mode's
# constraints from the folder of the SDC that it is given
G130_HANDOFF_RUN := $(G130_HANDOFF)/run
G130_HANDOFF_VIEWS := $(G130_HANDOFF)/cinnabar.lef $(G130_HANDOFF)/cinnabar.cdl \
    $(foreach mode,$(MODES),$(G130_HANDOFF)/cinnabar_$(mode).sdc)
G130_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(G130_HANDOFF)/cinnabar_$(corner).lib)
G130_HANDOFF_COPIES := $(G130_HANDOFF)/cinnabar.v $(G130_HANDOFF)/cinnabar.gds $(G130_HANDOFF)/cinnabar_lvs.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(G130_HANDOFF)/cinnabar_$(corner).spef)

handoff-g130: g130-inputs
	$(MAKE) $(G130_HANDOFF_VIEWS) $(G130_HANDOFF_MODELS) $(G130_HANDOFF_COPIES)
	$(MAKE) bsdl $(G130_CHECK_VARIABLES)
	cmp -s $(G130_HANDOFF_RUN)/pad_map.rst doc/pad_map.rst || \
	    { echo "handoff-g130: doc/pad_map.rst differs from the grade's layout"; exit 1; }
	for mode in $(filter-out shift,$(MODES)); do \
	    grep -q "^create_clock -name clk -period $(G130_PERIOD_NS)" $(G130_HANDOFF)/cinnabar_$$mode.sdc \
	        || { echo "handoff-g130: cinnabar_$$mode.sdc has no clk at $(G130_PERIOD_NS) ns"; exit 1; }; done

$(G130_HANDOFF_RUN):
	mkdir -p $@

$(G130_HANDOFF_VIEWS) &: $(G130_FINAL)/cinnabar.gds flow/handoff.tcl $(wildcard $(G130_SDC_DIR)/*.sdc) $(CONSTRAINTS) \
    | $(G130_HANDOFF_RUN)
	rm -f $(G130_HANDOFF_VIEWS)
	HANDOFF_CORNER= HANDOFF_MODES="$(MODES)" \
	    $(call place_and_route,flow/handoff.tcl,$(G130_BUILD),$(G130_FINAL)/cinnabar.v,$(G130_SDC_DIR)/func.sdc,$(G130_HANDOFF_RUN)/views.log)
	for view in $(G130_HANDOFF_VIEWS); do test -s $$view || { echo "handoff-g130: $$view not written"; exit 1; }; done

$(G130_HANDOFF)/cinnabar_%.lib: $(G130_HANDOFF)/cinnabar_func.sdc $(G130_FINAL)/cinnabar.gds flow/handoff.tcl \
    | $(G130_HANDOFF_RUN)
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_MODES= \
	    $(call place_and_route,flow/handoff.tcl,$(G130_BUILD),$(G130_FINAL)/cinnabar.v,$(G130_SDC_DIR)/func.sdc,$(G130_HANDOFF_RUN)/model_$*.log)
	test -s $@

$(G130_HANDOFF)/cinnabar.v $(G130_HANDOFF)/cinnabar.gds: $(G130_HANDOFF)/%: $(G130_FINAL)/% | $(G130_HANDOFF_RUN)
	cp $(G130_FINAL)/$* $@

$(G130_HANDOFF)/cinnabar_lvs.v: $(G130_FINAL)/cinnabar.gds | $(G130_HANDOFF_RUN)
	test -s $(G130_SIGNOFF)/layout/final.pg.v || { echo "handoff-g130: no LVS netlist, run the grade's sign-off first"; exit 1; }
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if inputs.get(sys.argv[2]) == digest else "handoff-g130: the last sign-off run read another layout")' \
	    $(G130_SIGNOFF)/report.json $(G130_FINAL)/cinnabar.gds
	cp $(G130_SIGNOFF)/layout/final.pg.v $@

$(G130_HANDOFF)/cinnabar_%.spef: $(G130_FINAL)/cinnabar_%.spef | $(G130_HANDOFF_RUN)
	cp $< $@
