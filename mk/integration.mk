# ==============================================================
# integration.mk  Generated tables of the integration notes
# ==============================================================

.PHONY: pin-table check-pin-table check-pin-table-bad

PIN_TABLE      = doc/pins.rst
PIN_TABLE_WORK = build/pin-table
PIN_TABLE_RUN  ?= r16

PIN_TABLE_MAKE = openroad -python -exit -no_splash -threads 1 scripts/pin_table.py \
	$(FLOW_RESULTS)/6_final.odb

pin-table:
	$(PIN_TABLE_MAKE) $(PIN_TABLE) --run $(PIN_TABLE_RUN)

PIN_TABLE_CHECKED ?= $(PIN_TABLE)

# The run named in the committed table's first line is kept, so only the
# pins are compared.
check-pin-table:
	mkdir -p $(PIN_TABLE_WORK)
	run=$$(sed -n '1s/.*final layout of run \([a-z0-9]*\)\.$$/\1/p' $(PIN_TABLE_CHECKED)); \
	[ -n "$$run" ] || { echo "check-pin-table: no run named in $(PIN_TABLE_CHECKED)"; exit 1; }; \
	$(PIN_TABLE_MAKE) $(PIN_TABLE_WORK)/pins.rst --run $$run > $(PIN_TABLE_WORK)/pin_table.log 2>&1 \
		|| { cat $(PIN_TABLE_WORK)/pin_table.log; exit 1; }
	diff -u $(PIN_TABLE_CHECKED) $(PIN_TABLE_WORK)/pins.rst > $(PIN_TABLE_WORK)/pins.diff \
		|| { cat $(PIN_TABLE_WORK)/pins.diff; echo "check-pin-table: $(PIN_TABLE_CHECKED) differs from $(FLOW_RESULTS)/6_final.odb"; exit 1; }
	echo "check-pin-table: $(PIN_TABLE_CHECKED) matches $(FLOW_RESULTS)/6_final.odb"

# The check must fail on a copy in which out_ready stands at 0.00 um.
check-pin-table-bad:
	mkdir -p $(PIN_TABLE_WORK)
	sed 's/^\(out_ready .*  \)[0-9.]*$$/\10.00/' $(PIN_TABLE) > $(PIN_TABLE_WORK)/pins_bad.rst
	! cmp -s $(PIN_TABLE) $(PIN_TABLE_WORK)/pins_bad.rst
	! $(MAKE) --no-print-directory check-pin-table PIN_TABLE_CHECKED=$(PIN_TABLE_WORK)/pins_bad.rst \
		> $(PIN_TABLE_WORK)/pins_bad.log 2>&1
	grep -x "check-pin-table: $(PIN_TABLE_WORK)/pins_bad.rst differs from $(FLOW_RESULTS)/6_final.odb" \
		$(PIN_TABLE_WORK)/pins_bad.log
