# ==============================================================
# bench.mk  Failing inputs of the testbench's own checks
# ==============================================================

.PHONY: check-header-wait-bad

# The header wait run must fail with each limit or stall of the case file.
check-header-wait-bad:
	NUM_CORES=$(NUM_CORES) HEADER_WAIT_BAD_WORK=$(abspath build/header-wait-bad) \
		tests/cases/header_wait_bad/run.sh
