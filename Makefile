# ==============================================================
# Makefile  Build targets of Bushchat-CPR
# ==============================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 4
RTL_FILES    ?= $(sort $(wildcard rtl/*.v))
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cpr_top/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cpr_top/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

# ==============================================================
# Physical flow
# ==============================================================

.PHONY: synth floorplan place cts route finish

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts route finish:
	@echo "make $@: this stage is not in the flow yet"
	@exit 1

# ==============================================================
# Flow checks
# ==============================================================

.PHONY: check-floorplan check-floorplan-bad layout-image ci-place clean-flow

FLOW_SETTINGS = SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR \
	FP_UTILIZATION FP_ASPECT FP_HALO_PIN FP_HALO_EDGE SCAN_CORE_CHAINS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Checks read the flow's settings as ORFS resolves them.
$(FLOW_WORK)/flow_settings.sh: flow/config.mk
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

layout-image: $(FLOW_WORK)/cpr_top_placed.png

$(FLOW_WORK)/cpr_top_placed.png: $(FLOW_RESULTS)/3_place.odb flow/layout_image.py $(FLOW_WORK)/flow_settings.sh
	openroad -exit -no_init <(echo "read_db $<; write_def $(basename $@).def") > /dev/null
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
	git diff --quiet --exit-code -- tests/cases rtl/cpr_recip_table.v rtl/cpr_octant_table.v \
		|| { echo "generated files differ from the committed ones"; exit 1; }

fourstate:
	tests/fourstate/run.sh

# ==============================================================
# Landing checks
# ==============================================================

.PHONY: ci

ci:
	scripts/ci.sh
