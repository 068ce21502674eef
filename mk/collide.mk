# ==============================================================
# collide.mk  Collision run against inverted outcomes
# ==============================================================

COLLIDE_WORK ?= build/collide-bad
COLLIDE_SIM   = $(COLLIDE_WORK)/obj/sim
COLLIDE_RUN   = $(COLLIDE_SIM) +test=collide +seed=7 +period_ns=8.51
COLLIDE_FLIPS = status enable decoder cordic derotator drain

.PHONY: check-collide-bad

# The run must pass as committed and fail once for each check whose
# expected outcome +collide_flip inverts (tests/cases/README.rst).
check-collide-bad:
	mkdir -p $(COLLIDE_WORK)
	verilator --binary --timing -j $(NUM_CORES) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module cpr_tb -Mdir $(COLLIDE_WORK)/obj -o sim \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		tb/cpr_tb.sv $(RTL_FILES) $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/power/sg13g2_slgcp_1.v \
		> $(COLLIDE_WORK)/build.log 2>&1
	$(COLLIDE_RUN) > $(COLLIDE_WORK)/good.log 2>&1 || true
	grep -q '^BENCH PASS$$' $(COLLIDE_WORK)/good.log
	grep '^collide: 6 checks made' $(COLLIDE_WORK)/good.log
	for flip in $(COLLIDE_FLIPS); do \
		$(COLLIDE_RUN) +collide_flip=$$flip > $(COLLIDE_WORK)/$$flip.log 2>&1 || true; \
	done
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/status.log
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/enable.log
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/decoder.log
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/cordic.log
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/derotator.log
	grep -q '^BENCH FAIL' $(COLLIDE_WORK)/drain.log
	grep 'ERROR .*OVERRUN set at the edge of a write of 1 reads 1, expected 0' $(COLLIDE_WORK)/status.log
	grep 'ERROR .*header starting 0 cycles after the ENABLE edge found 0, expected 1' $(COLLIDE_WORK)/enable.log
	grep 'ERROR .*carrier 1 was decoded with or before carrier 3' $(COLLIDE_WORK)/decoder.log
	grep 'ERROR .*in the CORDIC, carrier 1 was served before carrier 3' $(COLLIDE_WORK)/cordic.log
	grep 'ERROR .*at the derotator with equal occupancy, carrier 1 was served before carrier 3' $(COLLIDE_WORK)/derotator.log
	grep 'ERROR .*carrier 3 restarted after an ENABLE set during its drain' $(COLLIDE_WORK)/drain.log
