# ==============================================================
# Makefile  Build targets of Bushchat-CPR
# ==============================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 4

# ==============================================================
# Levels
# ==============================================================

# cpr_top is the released four-carrier macro and cpr6_top its six-carrier
# derivative. Every flow and check target serves the level that LEVEL
# names, with that level's flow settings, bench and build folder. Failing
# inputs whose expected lines name cells of the level are kept apart in a
# cpr6_top folder beside cpr_top's.
LEVEL ?= cpr_top

ifeq ($(LEVEL),cpr_top)
LEVEL_BUILD     = build
LEVEL_SUBFOLDER =
FLOW_CONFIG     = flow/config.mk
RTL_FILES      ?= $(filter-out rtl/cpr6_top.v,$(sort $(wildcard rtl/*.v)))
else ifeq ($(LEVEL),cpr6_top)
LEVEL_BUILD     = build/cpr6_top
LEVEL_SUBFOLDER = cpr6_top/
FLOW_CONFIG     = flow/cpr6_top.mk
RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
BENCH_DEFINE   ?= CPR6_TOP
BENCH_CASES    ?= tests/cases/cpr6_top
else
$(error LEVEL must be cpr_top or cpr6_top, not '$(LEVEL)')
endif

# Bench define and case folder for the scripts that run the testbench,
# left out where the level has none
BENCH_ENV = $(if $(BENCH_DEFINE),BENCH_DEFINE=$(BENCH_DEFINE) )$(if $(BENCH_CASES),BENCH_CASES=$(BENCH_CASES) )

FLOW_WORK    ?= $(LEVEL_BUILD)/flow
FLOW_VARIANT ?= base

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

# Own checks of the layout, one fragment each.
.DEFAULT_GOAL := synth
-include $(wildcard mk/*.mk)

# ==============================================================
# Physical flow
# ==============================================================

.PHONY: synth floorplan place cts route finish

synth floorplan place cts route finish:
	$(ORFS) $@

# ECO: setup and hold repair on the routed base database, with sign-off's own
# parasitics of that database, as the variant eco. The stages before
# filler placement are copied, so ORFS starts again at the filler step.
# The stage then gives an antenna diode to each macro input whose net
# breaks the cumulative ratio once the macro's own ratio is added, checks
# its routing with the PDK's DRC deck and routes the nets at each marker
# again, for at most ECO_DRC_ROUNDS rounds.
#
# A second round (ECO_FROM = eco, ECO_VARIANT = eco2) starts from the
# first round's finished database, with sign-off's parasitics of that
# database, and its own folders.
ECO_FROM       ?= $(FLOW_VARIANT)
ECO_VARIANT    ?= eco
ECO_FROM_ODB   ?= $(if $(filter $(FLOW_VARIANT),$(ECO_FROM)),5_2_route.odb,6_final.odb)
ECO_FROM_DIR    = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/$(ECO_FROM)
ECO_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
ECO_WORK       = $(LEVEL_BUILD)/$(ECO_VARIANT)
ECO_DRC_ROUNDS ?= 3

.PHONY: eco check-eco-drc check-eco-drc-bad
eco: $(FLOW_WORK)/flow_settings.sh
	rm -rf $(ECO_WORK)/signoff $(ECO_WORK)/drc
	signoff run signoff/$(LEVEL).toml -D variant=$(ECO_FROM) --only parasitics --out $(ECO_WORK)/signoff -j $(NUM_CORES)
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT) $(FLOW_WORK)/reports/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp -p $(ECO_FROM_DIR)/1_* $(ECO_FROM_DIR)/2_* $(ECO_FROM_DIR)/3_* $(ECO_FROM_DIR)/4_* \
		$(ECO_FROM_DIR)/5_1_grt.* $(ECO_FROM_DIR)/route.guide \
		$(ECO_FROM_DIR)/clock_period.txt $(ECO_RESULTS)/
	cp -p $(ECO_FROM_DIR)/$(ECO_FROM_ODB) $(ECO_RESULTS)/5_2_route.odb
	# The empty-cell pattern of the PDK goes in the environment, because
	# ORFS passes command-line values on with the backslash of \d lost.
	ECO_GDS_ALLOW_EMPTY="$$(. ./$< && echo "$$GDS_ALLOW_EMPTY")" \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
		WORK_HOME=$(abspath $(FLOW_WORK)) \
		FLOW_VARIANT=$(ECO_VARIANT) \
		NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$(abspath $(RTL_FILES))" \
		PRE_FILLCELL_TCL=$(CURDIR)/flow/eco.tcl \
		ECO_DRC_DIR=$(abspath $(ECO_WORK))/drc \
		ECO_DRC_ROUNDS=$(ECO_DRC_ROUNDS) \
		MACRO_ANTENNA_ROUNDS=2 \
		MACRO_ANTENNA_DIODE=sg13g2_antennanp \
		ECO_PARASITICS=$(abspath $(ECO_WORK))/signoff/parasitics \
		ECO_SETUP_MARGIN=0.05 \
		ECO_HOLD_MARGIN=0.05 \
		finish

# The same deck tables on a finished layout, without routing
ECO_DRC_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_DRC_RUN  = UTILS_DIR=$(FLOW_HOME)/util NUM_CORES=$(NUM_CORES) ECO_GDS_ALLOW_EMPTY="$$GDS_ALLOW_EMPTY" \
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_eco_drc.tcl

check-eco-drc: $(FLOW_WORK)/flow_settings.sh
	. ./$< && ECO_DRC_ODB=$(ECO_DRC_ODB) ECO_DRC_DIR=$(ECO_WORK)/drc_final $(ECO_DRC_RUN)

# The check must fail on planted Metal2 spacing faults, one of them on
# no routed net, with each line that expected.txt names.
ECO_DRC_BAD = tests/cases/eco_drc_bad

check-eco-drc-bad: $(FLOW_WORK)/flow_settings.sh
	mkdir -p $(ECO_WORK)/drc_bad
	GOOD_ODB=$(ECO_DRC_ODB) BAD_ODB=$(ECO_WORK)/drc_bad/eco_drc_bad.odb \
		openroad -exit -no_init $(ECO_DRC_BAD)/damage.tcl > $(ECO_WORK)/drc_bad/damage.log 2>&1
	. ./$< && ! ECO_DRC_ODB=$(ECO_WORK)/drc_bad/eco_drc_bad.odb ECO_DRC_DIR=$(ECO_WORK)/drc_bad/check \
		$(ECO_DRC_RUN) > $(ECO_WORK)/drc_bad/check.log 2>&1
	while read -r line; do \
		grep -qE "$$line" $(ECO_WORK)/drc_bad/check.log \
			|| { echo "check_eco_drc missed: $$line"; exit 1; }; \
	done < $(ECO_DRC_BAD)/$(LEVEL_SUBFOLDER)expected.txt
	grep '^eco drc: ' $(ECO_WORK)/drc_bad/check.log

# Antenna ratio of every SRAM input and port net input with the areas that
# check_antennas leaves out added (flow/macro_antenna.tcl). The check must
# fail on the base layout, whose two such inputs the ECO stage mends.
MACRO_ANTENNA_ODB     ?= $(ECO_RESULTS)/6_final.odb
MACRO_ANTENNA_BAD_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/base/6_final.odb
MACRO_ANTENNA_WORK     = $(LEVEL_BUILD)/macro-antenna
MACRO_ANTENNA_BAD      = tests/cases/macro_antenna_bad
MACRO_ANTENNA_RUN      = openroad -exit -no_init -threads $(NUM_CORES) scripts/check_macro_antenna.tcl

.PHONY: check-macro-antenna check-macro-antenna-bad
check-macro-antenna: $(FLOW_WORK)/flow_settings.sh
	. ./$< && MACRO_ANTENNA_ODB=$(MACRO_ANTENNA_ODB) $(MACRO_ANTENNA_RUN)

check-macro-antenna-bad: $(FLOW_WORK)/flow_settings.sh
	rm -rf $(MACRO_ANTENNA_WORK)
	mkdir -p $(MACRO_ANTENNA_WORK)
	. ./$< && ! MACRO_ANTENNA_ODB=$(MACRO_ANTENNA_BAD_ODB) $(MACRO_ANTENNA_RUN) \
		> $(MACRO_ANTENNA_WORK)/check_bad.log 2>&1
	while read -r line; do \
		grep -qE "$$line" $(MACRO_ANTENNA_WORK)/check_bad.log \
			|| { echo "check_macro_antenna missed: $$line"; exit 1; }; \
	done < $(MACRO_ANTENNA_BAD)/expected.txt
	grep -E '^FAIL macro_antenna|^macro_antenna: ' $(MACRO_ANTENNA_WORK)/check_bad.log

# ==============================================================
# Flow checks
# ==============================================================

.PHONY: check-floorplan check-floorplan-bad layout-image ci-place clean-flow

FLOW_SETTINGS = SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR \
	FP_UTILIZATION FP_ASPECT FP_HALO_PIN FP_HALO_EDGE SCAN_CORE_CHAINS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE

# Checks read the flow's settings as ORFS resolves them.
$(FLOW_WORK)/flow_settings.sh: $(sort $(FLOW_CONFIG) flow/config.mk)
	mkdir -p $(dir $@)
	$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) \
		| sed -n "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/p" > $@

check-floorplan: $(FLOW_WORK)/flow_settings.sh
	. ./$< && FLOW_RESULTS=$(FLOW_RESULTS) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must fail on a placed design with planted faults, and on each
# fault that expected.txt names.
FLOORPLAN_BAD = tests/cases/floorplan_bad

check-floorplan-bad: $(FLOW_WORK)/flow_settings.sh
	GOOD_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/floorplan_bad.odb \
		openroad -exit -no_init $(FLOORPLAN_BAD)/damage.tcl > $(FLOW_WORK)/floorplan_bad_damage.log
	. ./$< && ! CHECK_ODB=$(FLOW_WORK)/floorplan_bad.odb FLOW_RESULTS=$(FLOW_RESULTS) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/floorplan_bad.log 2>&1
	while read -r check; do \
		grep -q "^FAIL $$check" $(FLOW_WORK)/floorplan_bad.log \
			|| { echo "check_floorplan missed: $$check"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	grep -E '^FAIL |passed, ' $(FLOW_WORK)/floorplan_bad.log

layout-image: $(FLOW_WORK)/$(LEVEL)_placed.png $(FLOW_WORK)/$(LEVEL)_routed.png

$(FLOW_WORK)/$(LEVEL)_placed.png: $(FLOW_RESULTS)/3_place.odb
$(FLOW_WORK)/$(LEVEL)_routed.png: $(FLOW_RESULTS)/6_final.odb

$(FLOW_WORK)/$(LEVEL)_%.png: flow/layout_image.py $(FLOW_WORK)/flow_settings.sh
	openroad -exit -no_init <(echo "read_db $(filter %.odb,$^); write_def $(basename $@).def") > /dev/null
	. ./$(FLOW_WORK)/flow_settings.sh && IMAGE_DEF=$(basename $@).def IMAGE_PNG=$@ \
		IMAGE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" IMAGE_LYP=$$PLATFORM_DIR/sg13g2.lyp \
		klayout -zz -r flow/layout_image.py

ci-place:
	FLOW_WORK=$(FLOW_WORK) flow/ci_place.sh

clean-flow:
	rm -rf $(FLOW_WORK)

# ==============================================================
# Model, cases and own simulations
# ==============================================================

.PHONY: model-test check-cases cases fourstate

model-test:
	python3 -m pytest -q model/test_model.py

# The committed cases must be what the generator makes.
cases:
	python3 model/gen_tables.py
	python3 model/gen_cases.py
	python3 model/gen_directed.py

# It rewrites the files in place, so run it on a clean checkout.
check-cases:
	python3 model/gen_tables.py
	python3 model/gen_cases.py
	python3 model/gen_directed.py
	python3 model/gen_directed.py
	git diff --quiet --exit-code -- tests/cases ':(exclude)tests/cases/cpr6_top' \
		rtl/cpr_recip_table.v rtl/cpr_octant_table.v \
		|| { echo "generated files differ from the committed ones"; exit 1; }

fourstate:
	tests/fourstate/run.sh

# --------------------------------------------------------------
# Model and cases of cpr6_top, six carriers
# --------------------------------------------------------------

.PHONY: cpr6-model-test cpr6-model-test-bad cpr6-cases cpr6-check-cases cpr6-check-cases-bad \
	cpr6-check-bench-bad

CPR6_CASES_WORK = build/cpr6-cases
CPR6_MODEL_BAD  = build/cpr6-model-bad

cpr6-model-test:
	python3 -m pytest -q model/test_cpr6_top.py

# The wait tests must fail once the estimator's pass takes two cycles more.
cpr6-model-test-bad:
	rm -rf $(CPR6_MODEL_BAD)
	mkdir -p $(CPR6_MODEL_BAD)
	cp -r model $(CPR6_MODEL_BAD)/
	sed -i 's/^ENGINE_PASS = 30$$/ENGINE_PASS = 32/' $(CPR6_MODEL_BAD)/model/occupancy.py
	grep -qx 'ENGINE_PASS = 32' $(CPR6_MODEL_BAD)/model/occupancy.py
	! python3 -m pytest -q -p no:cacheprovider $(CPR6_MODEL_BAD)/model/test_cpr6_top.py -k wait \
		> $(CPR6_MODEL_BAD)/pytest.log 2>&1
	grep -E '^FAILED .*test_pilot_wait_with_every_other_carrier_ahead\[6\]' $(CPR6_MODEL_BAD)/pytest.log

cpr6-cases:
	python3 model/gen_cases.py --carriers 6
	python3 model/gen_directed.py --carriers 6

# The committed cases must be what the generators make, file for file.
# They are written to a folder of their own, so the check leaves the
# checkout as it was.
CPR6_GENERATE = rm -rf $(CPR6_CASES_WORK)/generated && \
	python3 model/gen_cases.py --carriers 6 --out $(CPR6_CASES_WORK)/generated && \
	python3 model/gen_directed.py --carriers 6 --out $(CPR6_CASES_WORK)/generated

cpr6-check-cases:
	$(CPR6_GENERATE)
	diff -r -q $(CPR6_CASES_WORK)/generated tests/cases/cpr6_top

# The check must fail on a committed case with one symbol changed.
cpr6-check-cases-bad:
	$(CPR6_GENERATE)
	rm -rf $(CPR6_CASES_WORK)/bad
	cp -r tests/cases/cpr6_top $(CPR6_CASES_WORK)/bad
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
		lines[1] = "%08x" % (int(lines[1], 16) ^ 1); open(sys.argv[1], "w").write("\n".join(lines))' \
		$(CPR6_CASES_WORK)/bad/idle/stim.hex
	! diff -r -q $(CPR6_CASES_WORK)/generated $(CPR6_CASES_WORK)/bad > $(CPR6_CASES_WORK)/bad.log
	grep -x 'Files $(CPR6_CASES_WORK)/generated/idle/stim.hex and $(CPR6_CASES_WORK)/bad/idle/stim.hex differ' \
		$(CPR6_CASES_WORK)/bad.log

# The bench at six carriers must fail with each limit one below its
# worst figure, on slips once tags 6 and 7 reach carrier 2, and on
# pls_margin once a bit of the Hadamard row register is inverted.
cpr6-check-bench-bad:
	NUM_CORES=$(NUM_CORES) CPR6_BAD_WORK=$(abspath build/cpr6-bench-bad) tests/cases/cpr6_top_bad/run.sh

# ==============================================================
# Landing checks
# ==============================================================

.PHONY: ci signoff

ci:
	scripts/ci.sh

# Clean checkout to GDS, the own figures and the sign-off command. It
# takes hours, so CI leaves it out.
signoff:
	scripts/signoff.sh
