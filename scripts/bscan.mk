ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif
include scripts/final_sim.mk

BSCAN_OUT ?= build/bscan
BSCAN_PYTHON ?= python3
BSCAN_TIMEOUT ?= 1800
BSCAN_PERIOD_NS ?= 8.474

# final layout, and the BSDL and pad map written from it beside the hand-off views
BSCAN_NETLIST ?= $(FINAL_DIR)/cinnabar.v
BSCAN_DEF ?= $(FINAL_DIR)/cinnabar.def
BSCAN_HANDOFF ?= $(or $(HANDOFF),build/cinnabar/handoff)
BSCAN_BSDL ?= $(BSCAN_HANDOFF)/cinnabar.bsdl
BSCAN_PAD_MAP ?= $(BSCAN_HANDOFF)/pad_map.csv
BSCAN_PAD_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
# RTL that the boundary table and the IDCODE are read from
BSCAN_RTL ?= rtl
BSCAN_PAD_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BSCAN_SDF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
bscan_delays_slow_1p08V_125C := max
bscan_delays_fast_1p32V_m40C := min

.PHONY: bsdl final-bscan final-bscan-sdf bscan-selftest

bsdl:
	mkdir -p $(sort $(dir $(BSCAN_BSDL) $(BSCAN_PAD_MAP))) $(BSCAN_HANDOFF)/run
	$(BSCAN_PYTHON) scripts/pad_map.py $(BSCAN_DEF) $(BSCAN_PAD_LEFS) --liberty $(BSCAN_PAD_LIBERTY) \
	    --board-sdc constraints/board.sdc --rtl $(BSCAN_RTL) --interface doc/interface.rst \
	    --csv $(BSCAN_PAD_MAP) --bsdl $(BSCAN_BSDL) --rst $(BSCAN_HANDOFF)/run/pad_map.rst

final-bscan: bsdl
	$(BSCAN_PYTHON) scripts/bscan_netlist.py $(BSCAN_NETLIST) --bsdl $(BSCAN_BSDL) --period-ns $(BSCAN_PERIOD_NS) \
	    --timeout $(BSCAN_TIMEOUT) --out $(BSCAN_OUT)/zero_delay

final-bscan-sdf: $(foreach corner,$(BSCAN_SDF_CORNERS),final-bscan-sdf-$(corner))

final-bscan-sdf-%: bsdl $(FINAL_SDF_DIR)/cinnabar_%.sdf
	$(BSCAN_PYTHON) scripts/bscan_netlist.py $(BSCAN_NETLIST) --bsdl $(BSCAN_BSDL) \
	    --sdf $(FINAL_SDF_DIR)/cinnabar_$*.sdf --delays $(bscan_delays_$*) --period-ns $(BSCAN_PERIOD_NS) \
	    --timeout $(BSCAN_TIMEOUT) --out $(BSCAN_OUT)/sdf_$*

# each bad input must fail with its reason, and the BSDL as written must pass
bscan_expect = log=$(BSCAN_OUT)/selftest/$(1).log; \
    if $(3) > $$log 2>&1; then result=pass; else result=fail; fi; \
    if [ $$result != $(2) ] || ! grep -q "$(4)" $$log; then \
        cat $$log; echo "bscan-selftest: $(1) should $(2) with \"$(4)\""; exit 1; fi; \
    echo "bscan-selftest: $(1): $(2), as expected"

bscan_case = $(BSCAN_PYTHON) scripts/bscan_netlist.py $(BSCAN_NETLIST) --out $(BSCAN_OUT)/selftest/$(1)

bscan-selftest: bsdl $(FINAL_SDF_DIR)/cinnabar_slow_1p08V_125C.sdf
	rm -rf $(BSCAN_OUT)/selftest && mkdir -p $(BSCAN_OUT)/selftest
	$(BSCAN_PYTHON) tests/cases/bad_bsdl/make_bsdl.py $(BSCAN_BSDL) $(BSCAN_OUT)/selftest
	@$(call bscan_expect,bsdl_swapped_inputs,fail,$(call bscan_case,swapped_inputs) \
	    --bsdl $(BSCAN_OUT)/selftest/swapped_inputs.bsdl,bits wrong: cell)
	@$(call bscan_expect,bsdl_swapped_outputs,fail,$(call bscan_case,swapped_outputs) \
	    --bsdl $(BSCAN_OUT)/selftest/swapped_outputs.bsdl,pads wrong: )
	@$(call bscan_expect,bsdl_good,pass,$(call bscan_case,good) --bsdl $(BSCAN_BSDL),PASS)
	@$(call bscan_expect,bscan_crash,fail,SIM_RUN="false {top} {files}" $(call bscan_case,crash) \
	    --bsdl $(BSCAN_BSDL),simulator exit code)
	@$(call bscan_expect,bscan_unread,fail,SIM_RUN="echo BSCAN PADS {top} {files}" $(call bscan_case,unread) \
	    --bsdl $(BSCAN_BSDL),unread line)
	@$(call bscan_expect,bscan_timeout,fail,$(call bscan_case,timeout) --bsdl $(BSCAN_BSDL) --timeout 0.01,ran past)
	@$(call bscan_expect,bscan_slow_clock,fail,$(call bscan_case,slow_clock) --bsdl $(BSCAN_BSDL) \
	    --period-ns 1000,line_clk shows .* not the running core)
	@$(call bscan_expect,bscan_core_as_scan_logic,fail,$(call bscan_case,core_as_scan_logic) --bsdl $(BSCAN_BSDL) \
	    --sdf $(FINAL_SDF_DIR)/cinnabar_slow_1p08V_125C.sdf --scan-logic u_core/,timing violations in the TAP)
	$(BSCAN_PYTHON) tests/cases/bad_bsdl/make_rtl.py $(BSCAN_RTL) $(BSCAN_OUT)/selftest/rtl
	@$(call bscan_expect,rtl_double_cell,fail,$(BSCAN_PYTHON) scripts/pad_map.py $(BSCAN_DEF) $(BSCAN_PAD_LEFS) \
	    --liberty $(BSCAN_PAD_LIBERTY) --rtl $(BSCAN_OUT)/selftest/rtl --csv $(BSCAN_OUT)/selftest/pad_map.csv \
	    --bsdl $(BSCAN_OUT)/selftest/rtl.bsdl,spi_cs_n has boundary cells \[\])
	$(BSCAN_PYTHON) tests/cases/bad_sdf/make_spef.py $(FINAL_DIR)/cinnabar_slow_1p08V_125C.spef $(BSCAN_OUT)/selftest
	@$(call bscan_expect,sdf_foreign_names,fail,SDF_DEF=$(BSCAN_DEF) SDF_LEF="$(OWN_LEF)" \
	    SDF_LIB="$(call own_liberty,slow_1p08V_125C)" SDF_SPEF=$(BSCAN_OUT)/selftest/foreign.spef \
	    SDF_SDC="$(FINAL_SDF_SDC)" SDF_OUT=$(BSCAN_OUT)/selftest/foreign.sdf \
	    timeout $(OWN_TIMEOUT) $(OWN_TIMER) flow/write_sdf.tcl,SPEF names not found)
	rm -f $(BSCAN_OUT)/selftest/foreign.spef
	@echo "bscan-selftest: every bad input failed"
