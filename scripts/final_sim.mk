# SDF of the final layout at each corner, for the simulations of the final
# netlist; the views of a corner come from scripts/own.mk
ifeq ($(final_sim_included),)
final_sim_included := yes

FINAL_DIR ?= build/cinnabar/final
FINAL_SDF_DIR ?= build/final_sim/sdf
# board loads and input slews of the functional mode, which BIST and
# boundary scan share
FINAL_SDF_SDC ?= constraints/func.sdc
FINAL_SDF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: final-sdf

final-sdf: $(foreach corner,$(FINAL_SDF_CORNERS),$(FINAL_SDF_DIR)/cinnabar_$(corner).sdf)

$(FINAL_SDF_DIR)/cinnabar_%.sdf: $(FINAL_DIR)/cinnabar.def $(FINAL_DIR)/cinnabar_%.spef flow/write_sdf.tcl
	mkdir -p $(@D)
	SDF_DEF=$(FINAL_DIR)/cinnabar.def SDF_LEF="$(OWN_LEF)" SDF_LIB="$(call own_liberty,$*)" \
	    SDF_SPEF=$(FINAL_DIR)/cinnabar_$*.spef SDF_SDC="$(FINAL_SDF_SDC)" SDF_OUT=$@ \
	    timeout $(OWN_TIMEOUT) $(OWN_TIMER) flow/write_sdf.tcl > $(@:.sdf=.log) 2>&1; \
	    status=$$?; grep '^write_sdf' $(@:.sdf=.log) \
	    || echo "write_sdf: FAIL $* stopped early, see $(@:.sdf=.log)"; exit $$status

endif
