# views of the finished die for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

HANDOFF_VIEWS := $(HANDOFF)/cinnabar.lef $(HANDOFF)/cinnabar.cdl $(foreach mode,$(MODES),$(HANDOFF)/cinnabar_$(mode).sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cinnabar_$(corner).lib)
HANDOFF_COPIES := $(HANDOFF)/cinnabar.v $(HANDOFF)/cinnabar.gds $(HANDOFF)/cinnabar_lvs.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cinnabar_$(corner).spef)

.PHONY: handoff pad-map-doc

# the committed pad map must be the one of the layout handed off
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_COPIES) bsdl
	cmp -s $(HANDOFF_RUN)/pad_map.rst doc/pad_map.rst || \
	    { echo "handoff: doc/pad_map.rst differs from the layout, run make pad-map-doc"; exit 1; }

$(HANDOFF_RUN):
	mkdir -p $@

# abstract, LVS netlist and every mode's constraints in one session
$(HANDOFF_VIEWS) &: $(GDS_STAMP) flow/handoff.tcl $(CONSTRAINTS) | $(HANDOFF_RUN)
	rm -f $(HANDOFF_VIEWS)
	HANDOFF_CORNER= HANDOFF_MODES="$(MODES)" \
	    $(call place_and_route,flow/handoff.tcl,$(BUILD),$(NETLIST),$(SDC),$(HANDOFF_RUN)/views.log)
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view not written"; exit 1; }; done

# timing models, one corner a session
$(HANDOFF)/cinnabar_%.lib: $(HANDOFF)/cinnabar_func.sdc $(GDS_STAMP) flow/handoff.tcl | $(HANDOFF_RUN)
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_MODES= \
	    $(call place_and_route,flow/handoff.tcl,$(BUILD),$(NETLIST),$(SDC),$(HANDOFF_RUN)/model_$*.log)
	test -s $@

$(HANDOFF)/cinnabar.v $(HANDOFF)/cinnabar.gds: $(HANDOFF)/%: $(GDS_STAMP) | $(HANDOFF_RUN)
	cp $(FINAL)/$* $@

# the netlist with supplies that the sign-off command's LVS compared the GDS
# against, from its last whole run on this layout
SIGNOFF_LVS_NETLIST := build/signoff/cinnabar/layout/final.pg.v

$(HANDOFF)/cinnabar_lvs.v: $(GDS_STAMP) | $(HANDOFF_RUN)
	test -s $(SIGNOFF_LVS_NETLIST) || { echo "handoff: no LVS netlist, run make signoff first"; exit 1; }
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if inputs.get(sys.argv[2]) == digest else "handoff: the last sign-off run read another layout")' \
	    build/signoff/cinnabar/report.json $(FINAL)/cinnabar.gds
	cp $(SIGNOFF_LVS_NETLIST) $@

$(HANDOFF)/cinnabar_%.spef: $(GDS_STAMP) | $(HANDOFF_RUN)
	cp $(FINAL)/cinnabar_$*.spef $@

# the pad map and the BSDL come from the bsdl target (scripts/bscan.mk)

pad-map-doc: $(GDS_STAMP) | $(HANDOFF_RUN)
	python3 scripts/pad_map.py $(FINAL)/cinnabar.def $(BSCAN_PAD_LEFS) --liberty $(BSCAN_PAD_LIBERTY) \
	    --board-sdc constraints/board.sdc --rtl rtl --interface doc/interface.rst \
	    --csv $(HANDOFF_RUN)/pad_map_doc.csv --rst doc/pad_map.rst
