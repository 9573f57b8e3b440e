# views of the finished die for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

HANDOFF_VIEWS := $(HANDOFF)/cinnabar.lef $(HANDOFF)/cinnabar.cdl $(foreach mode,$(MODES),$(HANDOFF)/cinnabar_$(mode).sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cinnabar_$(corner).lib)
HANDOFF_COPIES := $(HANDOFF)/cinnabar.v $(HANDOFF)/cinnabar.gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cinnabar_$(corner).spef)

.PHONY: handoff pad-map-doc

# the committed pad map must be the one of the layout handed off
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_COPIES) $(HANDOFF)/pad_map.csv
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

$(HANDOFF)/cinnabar_%.spef: $(GDS_STAMP) | $(HANDOFF_RUN)
	cp $(FINAL)/cinnabar_$*.spef $@

$(HANDOFF)/pad_map.csv: $(GDS_STAMP) scripts/pad_map.py scripts/lefdef.py | $(HANDOFF_RUN)
	python3 scripts/pad_map.py $(FINAL)/cinnabar.def $(PAD_LEFS) --csv $@ --rst $(HANDOFF_RUN)/pad_map.rst

pad-map-doc: $(GDS_STAMP) | $(HANDOFF_RUN)
	python3 scripts/pad_map.py $(FINAL)/cinnabar.def $(PAD_LEFS) --csv $(HANDOFF_RUN)/pad_map_doc.csv \
	    --rst doc/pad_map.rst
