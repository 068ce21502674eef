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

# Third round on the second round's finished database: a buffer at the
# SRAM clock pin, or another size of a buffer of the pin's own chain,
# where the probe chooses one, and nothing else of the window stage
# (flow/sram_clock_trim.tcl, stage 3). Run d05 left four
# windows outside at slow, typical or fast by up to 0.039 ns, and the
# stage's first two steps judge slow alone on placement estimates. The
# probe measures each candidate at slow, typical and fast, one session
# a corner, on the routed windows as scripts/clock_tree.tcl reads them,
# and flow/sram_pin_choose.py picks from the three.
# The probe of one round (flow/sram_pin_probe.sh, then the chooser):
# its database, folder, cells tried at the pins, sizes tried in the
# chains, and the span under which chain buffers are tried taken out.
CPR6_PIN_FROM    ?= eco2
CPR6_PIN_WORK    ?= build/cpr6_top/eco3_pin_probe
CPR6_PIN_CELLS   ?= sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16
CPR6_PIN_SIZES   ?= 2 4 8
CPR6_PIN_REMOVE  ?=
CPR6_PIN_SKIP_ANTENNA ?=
CPR6_PIN_ODB      = $(CPR6_WORK)/results/ihp-sg13g2/cpr6_top/$(CPR6_PIN_FROM)/6_final.odb
CPR6_PIN_ENV      = PROBE_CELLS="$(CPR6_PIN_CELLS)" PROBE_SIZES="$(CPR6_PIN_SIZES)" \
	PROBE_REMOVE_SPAN="$(CPR6_PIN_REMOVE)" SRAM_PIN_SKIP_ANTENNA="$(CPR6_PIN_SKIP_ANTENNA)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	CLOCK_WIRE_LAYERS="$$(sed -n 's/^export CLOCK_WIRE_LAYERS *= *//p' flow/cpr6_top.mk)"
CPR6_PIN_CORNERS  = slow typ fast

.PHONY: cpr6-pin-probe cpr6-eco3 cpr6-eco4
cpr6-pin-probe:
	rm -rf $(CPR6_PIN_WORK)
	test -s $(CPR6_PIN_ODB)
	$(CPR6_PIN_ENV) flow/sram_pin_probe.sh $(CPR6_PIN_ODB) $(CPR6_PIN_WORK)/single
	python3 flow/sram_pin_choose.py propose $(CPR6_PIN_WORK)/pairs.txt $(CPR6_PIN_WORK)/propose.rpt \
		$(foreach c,$(CPR6_PIN_CORNERS),$(CPR6_PIN_WORK)/single/$(c).txt)
	$(CPR6_PIN_ENV) flow/sram_pin_probe.sh $(CPR6_PIN_ODB) $(CPR6_PIN_WORK)/pairs $(abspath $(CPR6_PIN_WORK))/pairs.txt
	python3 flow/sram_pin_choose.py choose $(CPR6_PIN_WORK)/chosen.txt $(CPR6_PIN_WORK)/choose.rpt \
		$(foreach c,$(CPR6_PIN_CORNERS),$(CPR6_PIN_WORK)/single/$(c).txt $(CPR6_PIN_WORK)/pairs/$(c).txt)

# Round 3 (run d06) on round 2's database, with buffers at the pins.
CPR6_ECO3_OPTIONS = ECO_CLONE_ENABLES= ECO_SLEW_MACRO_BUFFER=1 ECO_CAP_NEAR=285 \
	SRAM_TRIM_PIN_FILE=$(abspath build/cpr6_top/eco3_pin_probe)/chosen.txt

cpr6-eco3:
	$(MAKE) --no-print-directory cpr6-pin-probe CPR6_PIN_FROM=eco2 CPR6_PIN_WORK=build/cpr6_top/eco3_pin_probe
	$(MAKE) --no-print-directory eco LEVEL=cpr6_top FLOW_WORK=$(CPR6_WORK) \
		ECO_FROM=eco2 ECO_VARIANT=eco3 $(CPR6_ECO3_OPTIONS)

# Round 4 (run d06) on round 3's database. Round 3's buffers at the ends
# of long nets (carriers 2 and 5) came 0.085 to 0.10 ns later at slow
# than their estimates, since the nets were routed again with about
# twice their wire capacitance, while its resizes came within 0.005 ns.
# This round tries no buffer at a pin: chain buffers at sizes 2 to 16,
# and chain buffers on nets spanning less than 300 um taken out; its
# chains run past antenna diodes (carrier 2's stopped at one).
CPR6_ECO4_OPTIONS = ECO_CLONE_ENABLES= ECO_SLEW_MACRO_BUFFER=1 ECO_CAP_NEAR=285 \
	SRAM_TRIM_ROUND=eco4 SRAM_PIN_SKIP_ANTENNA=1 SRAM_TRIM_PIN_FILE=$(abspath build/cpr6_top/eco4_pin_probe)/chosen.txt

cpr6-eco4:
	$(MAKE) --no-print-directory cpr6-pin-probe CPR6_PIN_FROM=eco3 CPR6_PIN_WORK=build/cpr6_top/eco4_pin_probe \
		CPR6_PIN_CELLS= CPR6_PIN_SIZES="2 4 8 16" CPR6_PIN_REMOVE=300 CPR6_PIN_SKIP_ANTENNA=1
	$(MAKE) --no-print-directory eco LEVEL=cpr6_top FLOW_WORK=$(CPR6_WORK) \
		ECO_FROM=eco3 ECO_VARIANT=eco4 $(CPR6_ECO4_OPTIONS)

cpr6-signoff:
	scripts/cpr6_signoff.sh

# The chooser on a written case: the expected choice, and a failure with
# a corner left out and with an unreadable figure.
PIN_CHOOSE_CASE = tests/cases/sram_pin_choose
PIN_CHOOSE_WORK = build/pin-choose

.PHONY: check-pin-choose check-pin-choose-bad
check-pin-choose:
	mkdir -p $(PIN_CHOOSE_WORK)
	python3 flow/sram_pin_choose.py choose $(PIN_CHOOSE_WORK)/chosen.txt $(PIN_CHOOSE_WORK)/choose.rpt \
		$(PIN_CHOOSE_CASE)/slow.txt $(PIN_CHOOSE_CASE)/typ.txt $(PIN_CHOOSE_CASE)/fast.txt
	diff $(PIN_CHOOSE_CASE)/expected.txt $(PIN_CHOOSE_WORK)/chosen.txt

check-pin-choose-bad:
	mkdir -p $(PIN_CHOOSE_WORK)/bad
	! python3 flow/sram_pin_choose.py choose $(PIN_CHOOSE_WORK)/bad/chosen.txt $(PIN_CHOOSE_WORK)/bad/choose.rpt \
		$(PIN_CHOOSE_CASE)/slow.txt $(PIN_CHOOSE_CASE)/fast.txt 2> $(PIN_CHOOSE_WORK)/bad/corner.log
	grep -F 'no mean insertion delay at typ' $(PIN_CHOOSE_WORK)/bad/corner.log
	sed '2s/0\.1000/0.1O00/' $(PIN_CHOOSE_CASE)/slow.txt > $(PIN_CHOOSE_WORK)/bad/slow.txt
	! python3 flow/sram_pin_choose.py choose $(PIN_CHOOSE_WORK)/bad/chosen.txt $(PIN_CHOOSE_WORK)/bad/choose.rpt \
		$(PIN_CHOOSE_WORK)/bad/slow.txt $(PIN_CHOOSE_CASE)/typ.txt $(PIN_CHOOSE_CASE)/fast.txt \
		2> $(PIN_CHOOSE_WORK)/bad/figure.log
	grep -F 'slow.txt:2: unreadable line' $(PIN_CHOOSE_WORK)/bad/figure.log
