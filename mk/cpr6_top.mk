# ==============================================================
# cpr6_top.mk  Physical flow of the six-carrier derivative
# ==============================================================

CPR6_WORK    ?= build/cpr6_top/flow
CPR6_VARIANT ?= base
CPR6_FILES    = $(sort $(wildcard rtl/*.v))
CPR6_RESULTS  = $(CPR6_WORK)/results/ihp-sg13g2/cpr6_top/$(CPR6_VARIANT)

CPR6_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/cpr6_top.mk \
	WORK_HOME=$(abspath $(CPR6_WORK)) \
	FLOW_VARIANT=$(CPR6_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(CPR6_FILES))"

.PHONY: cpr6-synth cpr6-floorplan cpr6-place cpr6-cts cpr6-grt cpr6-route cpr6-finish cpr6-eco cpr6-eco2 cpr6-signoff

cpr6-synth cpr6-floorplan cpr6-place cpr6-cts cpr6-grt cpr6-route cpr6-finish:
	$(CPR6_ORFS) $(patsubst cpr6-%,%,$@)

# ==============================================================
# Floorplan trials
# ==============================================================

# Read paths, bank mux paths and clock reach of one arrangement, at slow
# with global-route parasitics (CPR6_TRIAL_STAGE = 4_cts and
# CPR6_TRIAL_PARASITICS = placement give the estimate after the tree).
CPR6_TRIAL_STAGE       ?= 5_1_grt
CPR6_TRIAL_PARASITICS  ?= global_route
CPR6_TRIAL_LOG          = $(CPR6_WORK)/trial_$(CPR6_TRIAL_STAGE).log

.PHONY: cpr6-trial
cpr6-trial: $(CPR6_WORK)/trial_settings.sh
	. ./$< && TRIAL_ODB=$(CPR6_RESULTS)/$(CPR6_TRIAL_STAGE).odb TRIAL_SDC=$(CPR6_RESULTS)/$(CPR6_TRIAL_STAGE).sdc \
		TRIAL_PARASITICS=$(CPR6_TRIAL_PARASITICS) TRIAL_LIBS="$$SLOW_LIB_FILES" \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/floorplan_trial.tcl > $(CPR6_TRIAL_LOG) 2>&1 \
		|| { tail -20 $(CPR6_TRIAL_LOG); exit 1; }
	grep '^TRIAL ' $(CPR6_TRIAL_LOG)
	grep -A9 'GRT-0096' $(CPR6_WORK)/logs/ihp-sg13g2/cpr6_top/$(CPR6_VARIANT)/5_1_grt.log | tail -n 8

$(CPR6_WORK)/trial_settings.sh: flow/cpr6_top.mk flow/config.mk
	mkdir -p $(dir $@)
	$(CPR6_ORFS) $(addprefix print-,$(FLOW_SETTINGS) FASTROUTE_TCL GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER \
		LAYER_PARASITICS_FILE CLOCK_WIRE_LAYERS CLOCK_ROUTING_LAYERS) \
		| sed -n "s/^\([A-Z_0-9]*\): \(.*\)$$/export \1='\2'/p" > $@

# Clock estimate after the tree (finding D1): the latest register without
# a balance buffer at slow, on placement wires or, with
# CPR6_CLOCK_PARASITICS = global_route, on the router's layers. It fails
# above CPR6_CLOCK_LIMIT, as it did on run d03's tree (2.679 ns).
CPR6_CLOCK_PARASITICS ?= placement
CPR6_CLOCK_LIMIT      ?= 2.55
CPR6_CLOCK_LOG         = $(CPR6_WORK)/clock_$(CPR6_VARIANT)_$(CPR6_CLOCK_PARASITICS).log

.PHONY: cpr6-clock-estimate
cpr6-clock-estimate: $(CPR6_WORK)/trial_settings.sh
	. ./$< && CLOCK_PATH_ODB=$(CPR6_RESULTS)/4_cts.odb CLOCK_PATH_SDC=$(CPR6_RESULTS)/4_cts.sdc \
		CLOCK_PATH_LIBS="$$SLOW_LIB_FILES" CLOCK_PATH_PARASITICS=$(CPR6_CLOCK_PARASITICS) \
		CLOCK_PATH_UNBALANCED=1 CLOCK_PATH_LIMIT=$(CPR6_CLOCK_LIMIT) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_path.tcl > $(CPR6_CLOCK_LOG) 2>&1 \
		|| { grep '^CLOCK ' $(CPR6_CLOCK_LOG); tail -5 $(CPR6_CLOCK_LOG); exit 1; }
	grep '^CLOCK ' $(CPR6_CLOCK_LOG)

# Picture of a trial's placement after the tree, as committed in
# doc/cpr6_top_trial_a.png and doc/cpr6_top_trial_b.png (run d01)
.PHONY: cpr6-trial-image
cpr6-trial-image: $(CPR6_WORK)/trial_settings.sh
	openroad -exit -no_init <(echo "read_db $(CPR6_RESULTS)/4_cts.odb; write_def $(CPR6_WORK)/trial_cts.def") > /dev/null
	. ./$< && IMAGE_DEF=$(CPR6_WORK)/trial_cts.def IMAGE_PNG=$(CPR6_WORK)/trial_cts.png \
		IMAGE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" IMAGE_LYP=$$PLATFORM_DIR/sg13g2.lyp \
		klayout -zz -r flow/layout_image.py

# Picture of the routed layout
.PHONY: cpr6-layout-image
cpr6-layout-image: $(CPR6_WORK)/trial_settings.sh
	openroad -exit -no_init <(echo "read_db $(CPR6_RESULTS)/6_final.odb; write_def $(CPR6_WORK)/cpr6_top_routed.def") > /dev/null
	. ./$< && IMAGE_DEF=$(CPR6_WORK)/cpr6_top_routed.def IMAGE_PNG=$(CPR6_WORK)/cpr6_top_routed.png \
		IMAGE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" IMAGE_LYP=$$PLATFORM_DIR/sg13g2.lyp \
		klayout -zz -r flow/layout_image.py

# Floorplan and scan targets on the placed derivative
.PHONY: cpr6-check-floorplan
cpr6-check-floorplan: $(CPR6_WORK)/trial_settings.sh
	. ./$< && FLOW_RESULTS=$(CPR6_RESULTS) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# ==============================================================
# ECO and first full pass
# ==============================================================

# The ECO recipe is cpr_top's, on the derivative's settings, folders and
# sign-off configuration. The own checks take LEVEL=cpr6_top the same way.
cpr6-eco:
	$(MAKE) --no-print-directory eco LEVEL=cpr6_top FLOW_WORK=$(CPR6_WORK)

# Second round on the first round's finished database, with sign-off's
# parasitics of that database. The enables of cloned gates have their
# buffers from the first round. The options of this round alone answer
# what the first round left in run d05a (flow/eco.tcl and
# flow/sram_clock_trim.tcl): the SRAM registers' spread held to 0.25 ns
# at slow for the scaled windows at fast, a pin's chain moved up the
# tree where removing buffers leaves it late, a buffer at a macro input
# whose driver is at its largest size, and size-1 drivers resized from
# 285 fF on.
CPR6_ECO2_OPTIONS = ECO_CLONE_ENABLES= SRAM_TRIM_SPREAD=0.25 SRAM_TRIM_RETAP=1 \
	ECO_SLEW_MACRO_BUFFER=1 ECO_CAP_NEAR=285
CPR6_ECO2_FROM   ?= eco
CPR6_ECO2_TO     ?= eco2

cpr6-eco2:
	$(MAKE) --no-print-directory eco LEVEL=cpr6_top FLOW_WORK=$(CPR6_WORK) \
		ECO_FROM=$(CPR6_ECO2_FROM) ECO_VARIANT=$(CPR6_ECO2_TO) $(CPR6_ECO2_OPTIONS)

cpr6-signoff:
	scripts/cpr6_signoff.sh
