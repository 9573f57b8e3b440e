# layout stages after scan stitching, each on the database of the one before

BACKEND_COMMON := flow/settings.tcl flow/settings_backend.tcl flow/backend_setup.tcl
BACKEND_SRAMS := 512x32,256x32,512x64,256x16
FINAL := $(BUILD)/final
SEALRING := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

SPARES_HASH := $(shell echo $(STITCH_HASH) $(call hash,$(BACKEND_COMMON) flow/spares.tcl) | sha256sum | cut -c1-16)
CTS_HASH := $(shell echo $(SPARES_HASH) $(call hash,flow/cts.tcl) | sha256sum | cut -c1-16)
ROUTE_HASH := $(shell echo $(CTS_HASH) $(call hash,flow/route.tcl) | sha256sum | cut -c1-16)
ECO_HASH := $(shell echo $(ROUTE_HASH) $(call hash,flow/eco.tcl) | sha256sum | cut -c1-16)
FINISH_HASH := $(shell echo $(ECO_HASH) $(call hash,flow/finish.tcl) | sha256sum | cut -c1-16)
GDS_HASH := $(shell echo $(FINISH_HASH) $(call hash,flow/gds.py) | sha256sum | cut -c1-16)

SPARES_STAMP := $(STAMPS)/spares-$(SPARES_HASH)
CTS_STAMP := $(STAMPS)/cts-$(CTS_HASH)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_HASH)
ECO_STAMP := $(STAMPS)/eco-$(ECO_HASH)
FINISH_STAMP := $(STAMPS)/finish-$(FINISH_HASH)
GDS_STAMP := $(STAMPS)/gds-$(GDS_HASH)

.PHONY: spares cts route eco finish gds

spares: $(SPARES_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
gds: $(GDS_STAMP)

# stage: stamp, stage before, script; each also leaves a picture of its DEF
define backend_stage
$(1): | $(2)
	$$(call place_and_route,$(3),$(BUILD),$(NETLIST),$(SDC),$(BUILD)/$(notdir $(basename $(3))).log)
	$$(call backend_picture,$(BUILD)/$(4).def,$(BUILD)/$(notdir $(basename $(3))).png)
	rm -f $(STAMPS)/$(notdir $(basename $(3)))-* && touch $$@
endef

backend_picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
    FLOW_NETLIST= FLOW_SDC= FLOW_RESULTS=$(BUILD) $(pinned) openroad -exit flow/picture.tcl \
    > $(basename $(2))_picture.log 2>&1

$(eval $(call backend_stage,$(SPARES_STAMP),$(STITCH_STAMP),flow/spares.tcl,spares))
$(eval $(call backend_stage,$(CTS_STAMP),$(SPARES_STAMP),flow/cts.tcl,cts))
$(eval $(call backend_stage,$(ROUTE_STAMP),$(CTS_STAMP),flow/route.tcl,route))
$(eval $(call backend_stage,$(ECO_STAMP),$(ROUTE_STAMP),flow/eco.tcl,eco))
$(eval $(call backend_stage,$(FINISH_STAMP),$(ECO_STAMP),flow/finish.tcl,final/cinnabar))

# the router takes eight threads
$(ROUTE_STAMP) $(ECO_STAMP): private CPUS = 0-7

# GDS: cells, pads and SRAMs streamed in, the kit's seal ring, then fill
$(GDS_STAMP): | $(FINISH_STAMP)
	rm -f $(FINAL)/cinnabar.gds $(FINAL)/cinnabar_merged.gds $(FINAL)/cinnabar_sealed.gds
	$(call klayout_batch,flow/gds.py,$(BUILD)/gds_merge.log,step=merge top=cinnabar \
	    sram_sizes=$(BACKEND_SRAMS) def_file=$(FINAL)/cinnabar.def out_file=$(FINAL)/cinnabar_merged.gds)
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' \
	    $(FINAL)/cinnabar.def) && \
	    $(call klayout_batch,$(SEALRING),$(BUILD)/gds_seal.log,width=$$side height=$$side \
	    input=$(FINAL)/cinnabar_merged.gds output=$(FINAL)/cinnabar_sealed.gds)
	$(call klayout_batch,flow/gds.py,$(BUILD)/gds_fill.log,step=fill top=cinnabar \
	    in_file=$(FINAL)/cinnabar_sealed.gds out_file=$(FINAL)/cinnabar.gds)
	test -s $(FINAL)/cinnabar.gds
	rm -f $(STAMPS)/gds-* && touch $@
