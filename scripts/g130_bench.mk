# The overrun case was planned for the 118 MHz ratio of clk to smp_clk, so
# the grade's design file runs it at 8.474 ns. This trial runs it at the
# grade's 7.692 ns, where its schedule no longer holds: the overrun run must
# fail with the line below, and the design check and every other run must
# still pass.
G130_BENCH_DESIGN := designs/cinnabar_g130.json
G130_BENCH_CONFIG := signoff/cinnabar_g130.toml
G130_BENCH_TRIAL := build/cinnabar_g130/trial
G130_BENCH_OUT ?= build/signoff/g130-overrun-at-grade-period
G130_BENCH_JOBS ?= 4
G130_OVERRUN_FAIL := ^ERROR .*STATUS in the first hold: ping 1.s last block still in the engine

$(G130_BENCH_TRIAL)/design_overrun_at_grade_period.json: $(G130_BENCH_DESIGN)
	mkdir -p $(G130_BENCH_TRIAL)
	sed -e 's|"+test=overrun +period_ns=8.474"|"+test=overrun"|' $< > $@
	grep -q '"+test=overrun"' $@
	! grep -q '+period_ns=' $@

$(G130_BENCH_TRIAL)/cinnabar_g130_overrun_at_grade_period.toml: $(G130_BENCH_CONFIG)
	mkdir -p $(G130_BENCH_TRIAL)
	sed -e 's|^design = .*|design = "$(G130_BENCH_TRIAL)/design_overrun_at_grade_period.json"|' $< > $@
	grep -q '^design = "$(G130_BENCH_TRIAL)/design_overrun_at_grade_period.json"$$' $@

.PHONY: g130-overrun-at-grade-period g130-overrun-at-grade-period-judge

g130-overrun-at-grade-period: $(R15_TB_STAMP) $(R15_CASES_STAMP) \
    $(G130_BENCH_TRIAL)/design_overrun_at_grade_period.json \
    $(G130_BENCH_TRIAL)/cinnabar_g130_overrun_at_grade_period.toml
	! nice signoff run $(G130_BENCH_TRIAL)/cinnabar_g130_overrun_at_grade_period.toml -j $(G130_BENCH_JOBS) \
	    --only design,bench --out $(G130_BENCH_OUT) > $(G130_BENCH_OUT).log 2>&1
	@cat $(G130_BENCH_OUT).log
	@$(MAKE) --no-print-directory g130-overrun-at-grade-period-judge G130_BENCH_OUT=$(G130_BENCH_OUT)

# judges the sign-off folder G130_BENCH_OUT as it stands
g130-overrun-at-grade-period-judge:
	@python3 -c 'import json, sys; \
	    checks = json.load(open(sys.argv[1]))["checks"]; \
	    runs = {item["name"]: item["status"] for item in checks["bench"]["items"] if item["name"].startswith("run/")}; \
	    wrong = [name for name, status in runs.items() if (status == "pass") == name.startswith("run/test=overrun")]; \
	    wrong += [] if checks["design"]["status"] == "pass" else ["design"]; \
	    wrong += [] if any(name.startswith("run/test=overrun") for name in runs) else ["overrun run missing"]; \
	    print("unexpected: " + ", ".join(wrong) if wrong else \
	        "design passes, test=overrun fails, the other %d runs pass" % (len(runs) - 1)); \
	    sys.exit(1 if wrong else 0)' $(G130_BENCH_OUT)/report.json
	@line=$$(grep -h -m1 -e '^ERROR' -e '%Error' $(G130_BENCH_OUT)/bench/run.test=overrun*.log); \
	    echo "first failing line of the overrun run: $${line:-none}"; \
	    echo "$$line" | grep -q -e '$(G130_OVERRUN_FAIL)'
