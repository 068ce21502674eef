# ==============================================================
# pilot_wait.mk  Pilot wait run against lowered limits
# ==============================================================

PILOT_WAIT_WORK ?= build/pilot-wait-bad
PILOT_WAIT_SIM   = $(PILOT_WAIT_WORK)/obj/sim
SRAM_VERILOG     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: check-pilot-wait-bad

# The run must fail with each limit one below its worst wait (136 cycles
# without a header segment, 165 beside one), and when the waiting carrier
# must leave before the other carriers start the segments of the pass.
# The short segment run, which follows it, must fail with its limit one
# below the 3,339 cycles of its header.
# The build is unoptimized, which is faster here than the runs it slows.
check-pilot-wait-bad:
	mkdir -p $(PILOT_WAIT_WORK)
	verilator --binary --timing -j $(NUM_CORES) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module cpr_tb -Mdir $(PILOT_WAIT_WORK)/obj -o sim \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		tb/cpr_tb.sv $(RTL_FILES) $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/power/sg13g2_slgcp_1.v \
		> $(PILOT_WAIT_WORK)/build.log 2>&1
	$(PILOT_WAIT_SIM) +test=pilot_wait +pilot_limit=135 > $(PILOT_WAIT_WORK)/limit.log 2>&1 || true
	$(PILOT_WAIT_SIM) +test=pilot_wait +pilot_header_limit=164 > $(PILOT_WAIT_WORK)/header.log 2>&1 || true
	$(PILOT_WAIT_SIM) +test=pilot_wait +pilot_segments_ahead=0 > $(PILOT_WAIT_WORK)/ahead.log 2>&1 || true
	$(PILOT_WAIT_SIM) +test=short_header +short_limit=3338 > $(PILOT_WAIT_WORK)/short.log 2>&1 || true
	grep -q '^BENCH FAIL' $(PILOT_WAIT_WORK)/limit.log
	grep -q '^BENCH FAIL' $(PILOT_WAIT_WORK)/header.log
	grep -q '^BENCH FAIL' $(PILOT_WAIT_WORK)/ahead.log
	grep -q '^BENCH FAIL' $(PILOT_WAIT_WORK)/short.log
	grep 'ERROR .*first output after 136 cycles (limit 135)' $(PILOT_WAIT_WORK)/limit.log
	grep 'ERROR .*first output after 165 cycles (limit 164)' $(PILOT_WAIT_WORK)/header.log
	grep 'ERROR .*carrier 3 then sending nothing.* reached output' $(PILOT_WAIT_WORK)/ahead.log
	grep 'ERROR .*header of carrier 3: first output after 3339 cycles (limit 3338)' $(PILOT_WAIT_WORK)/short.log
