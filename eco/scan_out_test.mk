include tools/sim.mk

ECO_TEST := build/eco_test
ECO_TEST_NETLIST ?= build/cinnabar_eco/final/cinnabar.v
ECO_TEST_RELEASE_NETLIST ?= build/cinnabar/final/cinnabar.v
ECO_TEST_BENCH := $(ECO_TEST)/bench/cinnabar_tb.sv
ECO_TEST_PYTHON ?= python3
ECO_TEST_TIMEOUT ?= 1800

.PHONY: eco-scan-out-test eco-scan-out-test-release

# the bench is locked, so the check goes into a copy of it
$(ECO_TEST_BENCH): tb/cinnabar_tb.sv eco/scan_out_zero.patch
	mkdir -p $(@D)
	patch --batch --quiet --fuzz=0 --reject-file=- --output=- tb/cinnabar_tb.sv eco/scan_out_zero.patch > $@.new \
	    || { rm -f $@.new; exit 1; }
	mv $@.new $@

eco-scan-out-test: $(ECO_TEST_BENCH)
	$(ECO_TEST_PYTHON) eco/scan_out_test.py $(ECO_TEST_NETLIST) --bench $(ECO_TEST_BENCH) \
	    --out $(ECO_TEST)/eco --expect pass --timeout $(ECO_TEST_TIMEOUT)

# the release layout ties each scan_out boundary cell to its chain end, so
# this run must fail with the check's error line
eco-scan-out-test-release: $(ECO_TEST_BENCH)
	$(ECO_TEST_PYTHON) eco/scan_out_test.py $(ECO_TEST_RELEASE_NETLIST) --bench $(ECO_TEST_BENCH) \
	    --out $(ECO_TEST)/release --expect fail --timeout $(ECO_TEST_TIMEOUT)
