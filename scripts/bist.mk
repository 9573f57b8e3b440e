# the SDF rule takes the views of a corner from scripts/own.mk
ifeq ($(filter scripts/own.mk,$(MAKEFILE_LIST)),)
include scripts/own.mk
endif
include scripts/final_sim.mk

BIST_OUT ?= build/bist
BIST_PYTHON ?= python3
BIST_JOBS ?= 4

# bench folder, and the RTL folder of the runs on the RTL: release 1.5's
# bench (scripts/bench.mk), whose ID and IDCODE are the RTL's
BIST_TB ?= build/cinnabar_r15/tb
BIST_RTL ?= rtl

# final layout, and the SDF of each corner written from it
BIST_NETLIST ?= $(FINAL_DIR)/cinnabar.v
BIST_SDF_DIR ?= $(FINAL_SDF_DIR)
BIST_SDF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
BIST_SDF_RUNS ?= fault_free,u_replica_last_sa0
BIST_PERIOD_NS ?= 8.474
bist_delays_slow_1p08V_125C := max
bist_delays_fast_1p32V_m40C := min

.PHONY: final-bist final-bist-sdf bist-selftest bist-sdf-selftest

final-bist:
	$(BIST_PYTHON) scripts/bist_netlist.py $(BIST_NETLIST) --tb-dir $(BIST_TB) --period-ns $(BIST_PERIOD_NS) \
	    --jobs $(BIST_JOBS) --out $(BIST_OUT)/zero_delay

final-bist-sdf: $(foreach corner,$(BIST_SDF_CORNERS),final-bist-sdf-$(corner))

# an empty BIST_SDF_DIR leaves the prerequisite out, and the script then fails on the missing SDF
final-bist-sdf-%: $(if $(BIST_SDF_DIR),$(BIST_SDF_DIR)/cinnabar_%.sdf)
	$(BIST_PYTHON) scripts/bist_netlist.py $(BIST_NETLIST) --tb-dir $(BIST_TB) --sdf $(BIST_SDF_DIR)/cinnabar_$*.sdf \
	    --delays $(bist_delays_$*) --only $(BIST_SDF_RUNS) --period-ns $(BIST_PERIOD_NS) --jobs 2 --out $(BIST_OUT)/sdf_$*

# the check on the RTL must miss a wrong expectation, a fault that was never
# injected, an unknown memory, a crash and a hang, and pass on good runs
bist_expect = log=$(BIST_OUT)/selftest/$(1).log; \
    if $(3) > $$log 2>&1; then result=pass; else result=fail; fi; \
    if [ $$result != $(2) ] || ! grep -q "$(4)" $$log; then \
        cat $$log; echo "bist-selftest: $(1) should $(2) with \"$(4)\""; exit 1; fi; \
    echo "bist-selftest: $(1): $(2), as expected"

bist_case = $(BIST_PYTHON) scripts/bist_netlist.py --rtl --rtl-dir $(BIST_RTL) --tb-dir $(BIST_TB) \
    --out $(BIST_OUT)/selftest/$(1)

bist-selftest:
	rm -rf $(BIST_OUT)/selftest && mkdir -p $(BIST_OUT)/selftest
	@$(call bist_expect,bist_wrong_bit,fail,$(call bist_case,wrong_bit) \
	    --runs tests/cases/bad_bist/wrong_bit.runs,fail bits 00000000100$(comma) expected 00000001000)
	@$(call bist_expect,bist_nothing_injected,fail,$(call bist_case,nothing_injected) \
	    --runs tests/cases/bad_bist/nothing_injected.runs,fail bits 00000000000$(comma) expected 00000000100)
	@$(call bist_expect,bist_unknown_memory,fail,$(call bist_case,unknown_memory) \
	    --runs tests/cases/bad_bist/unknown_memory.runs,unknown memory u_bank9)
	@$(call bist_expect,bist_crash,fail,SIM_BATCH="false {top} {files} {lanes} {out} {jobs} {timeout}" \
	    $(call bist_case,crash) --runs tests/cases/bad_bist/good.runs,no verdict line)
	@$(call bist_expect,bist_timeout,fail,$(call bist_case,timeout) --runs tests/cases/bad_bist/good.runs \
	    --timeout 0.01,ran past)
	@$(call bist_expect,bist_good,pass,$(call bist_case,good) --runs tests/cases/bad_bist/good.runs,PASS$(comma) 2 runs)
	@echo "bist-selftest: the check failed on every bad input"

# the timing-check judgement on the final netlist: 6.4 ns is far too short a
# clk period for the slow corner's SRAM reads, and the run must fail on setup
# violations
bist-sdf-selftest: $(if $(BIST_SDF_DIR),$(BIST_SDF_DIR)/cinnabar_slow_1p08V_125C.sdf)
	mkdir -p $(BIST_OUT)/selftest
	@$(call bist_expect,bist_sdf_short_period,fail,$(BIST_PYTHON) scripts/bist_netlist.py $(BIST_NETLIST) \
	    --tb-dir $(BIST_TB) --sdf $(BIST_SDF_DIR)/cinnabar_slow_1p08V_125C.sdf --delays max --only fault_free --period-ns 6.4 \
	    --jobs 1 --out $(BIST_OUT)/selftest/sdf_short_period,timing violations$(comma) first \$$setup)

comma := ,
