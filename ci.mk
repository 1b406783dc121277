# CONTINUOUS INTEGRATION
# The checks that every landing must pass, each level at full size. The
# benches and the flow are independent, so they run side by side, and the
# early and equivalence checks follow the flow.
# The bench runs set CI's time: each compiles the testbench three times
# (bench, coverage, mutants), and two functions of the compiled testbench
# take the compiler about 19 minutes each on one core. The flow takes
# about 17 minutes on 6 threads, so it gets 3 and the two bench runs 4
# cores each.
CI_OUT := build/ci
CI_JOBS ?= 4
CI_THREADS ?= 3

.PHONY: ci ci-steps test-model bench ci-layout
test-model:
	python3 -m pytest -q tests/test_model.py

bench-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/bench-$*

bench: bench-nrb_chan bench-nrb_top

ci-layout:
	$(MAKE) THREADS=$(CI_THREADS) ci-flow
	$(MAKE) THREADS=$(CI_THREADS) early equiv

ci-steps: test-model bench ci-layout

ci:
	$(MAKE) -j 4 --output-sync=target ci-steps
