# ==============================================================
# gating.mk  Hold proofs of the coarse clock gate enables
# ==============================================================

GATING_WORK       ?= build/gating-proof
GATING_EXCEPTIONS  = tests/cases/gating_exceptions.txt
GATING_BAD         = tests/cases/gating_bad
GATING_SHARED_BAD  = tests/cases/gating_shared_bad
GATING_TIMEOUT     = 240

GATING_RUN = python3 scripts/gating_proof.py --threads $(NUM_CORES) --timeout $(GATING_TIMEOUT) \
	--exceptions $(GATING_EXCEPTIONS)

.PHONY: check-gating check-gating-shared check-gating-bad check-gating-shared-bad

check-gating:
	mkdir -p $(GATING_WORK)
	set -o pipefail; $(GATING_RUN) --rtl rtl --work $(GATING_WORK)/good \
		--only carrier --only invariants | tee $(GATING_WORK)/gating_proof.log

# The shared units' enable terms are registered summaries of their state,
# so these units are proven from reset with sby and abc pdr, under the
# drain and queue rules that carrier_control and the estimator prove.
# The derotator's hold checks also assume its lemmas, which a first sby
# run proves from reset.
check-gating-shared:
	mkdir -p $(GATING_WORK)
	set -o pipefail; $(GATING_RUN) --rtl rtl --work $(GATING_WORK)/shared \
		--only header_decoder --only estimator --only derotator --only carrier_control \
		| tee $(GATING_WORK)/gating_proof_shared.log

# The proofs must fail on the carrier once tracker_pending is dropped from
# pending, and name a flop of the frame tracker.
check-gating-bad:
	mkdir -p $(GATING_WORK)/bad
	$(GATING_BAD)/damage.sh rtl $(GATING_WORK)/bad/rtl
	! $(GATING_RUN) --rtl $(GATING_WORK)/bad/rtl --work $(GATING_WORK)/bad --only carrier \
		> $(GATING_WORK)/bad/gating_proof.log 2>&1
	while IFS= read -r expected; do \
		grep -q -- "^$$expected" $(GATING_WORK)/bad/gating_proof.log \
			|| { echo "gating_proof.py missed: $$expected"; exit 1; }; \
	done < $(GATING_BAD)/expected.txt
	grep '^FAIL gating carrier' $(GATING_WORK)/bad/gating_proof.log
	grep -E '^  changed u_tracker\.\S+ \[[^]]*\] NOT LISTED' $(GATING_WORK)/bad/gating_proof.log

# The derotator's proof must fail once the rotate stage is left out of
# busy, naming a flop of the output queue, and once the first symbol of
# a segment loses its carrier tag, on the index stage lemma.
check-gating-shared-bad:
	mkdir -p $(GATING_WORK)/shared-bad
	$(GATING_SHARED_BAD)/damage.sh rtl $(GATING_WORK)/shared-bad
	! $(GATING_RUN) --rtl $(GATING_WORK)/shared-bad/busy --work $(GATING_WORK)/shared-bad/busy-proof \
		--only derotator > $(GATING_WORK)/shared-bad/busy.log 2>&1
	grep '^FAIL gating derotator: ' $(GATING_WORK)/shared-bad/busy.log
	grep -E '^  lemma [0-9]+ .* proven$$' $(GATING_WORK)/shared-bad/busy.log
	grep -E '^  changed u_output_queue\.\S+ \[[^]]*\] NOT LISTED' $(GATING_WORK)/shared-bad/busy.log
	! $(GATING_RUN) --rtl $(GATING_WORK)/shared-bad/tag --work $(GATING_WORK)/shared-bad/tag-proof \
		--only derotator > $(GATING_WORK)/shared-bad/tag.log 2>&1
	grep -E '^FAIL gating derotator: ProofError lemma 0 \(a symbol in the index stage has a carrier\) fails in cycle' \
		$(GATING_WORK)/shared-bad/tag.log

# ==============================================================
# Clock gate edges in the idle and gap runs
# ==============================================================

.PHONY: check-gate-quiet check-gate-quiet-bad

check-gate-quiet:
	GATE_QUIET_WORK=$(abspath build/gate-quiet) tests/gating/run.sh rtl

# The check must fail once every carrier's pending term is stuck at 1,
# which keeps the carrier gates open in every cycle.
check-gate-quiet-bad:
	rm -rf build/gate-quiet-bad/rtl
	mkdir -p build/gate-quiet-bad/rtl
	cp rtl/*.v build/gate-quiet-bad/rtl/
	sed -i 's/assign pending = metric_valid | write_req/assign pending = 1'"'"'b1 | write_req/' \
		build/gate-quiet-bad/rtl/cpr_carrier.v
	! grep -q 'assign pending = metric_valid' build/gate-quiet-bad/rtl/cpr_carrier.v
	! GATE_QUIET_WORK=$(abspath build/gate-quiet-bad) tests/gating/run.sh build/gate-quiet-bad/rtl \
		> build/gate-quiet-bad/run.log 2>&1
	grep -E 'clock gate of carrier [0-3] .* passed an edge' build/gate-quiet-bad/run.log | head -3
