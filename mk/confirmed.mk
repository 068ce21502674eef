# ==============================================================
# confirmed.mk  Proof that the tracker needs no reset of confirmed
# ==============================================================

CONFIRMED_WORK      ?= build/confirmed-proof
CONFIRMED_BAD        = tests/cases/confirmed_bad
CONFIRMED_BAD_BOUND  = 1600
CONFIRMED_TIMEOUT    = 120

CONFIRMED_RUN = python3 scripts/confirmed_proof.py --rtl rtl --timeout $(CONFIRMED_TIMEOUT)

.PHONY: check-confirmed-proof check-confirmed-proof-bad

# k-induction on each installed SMT solver
check-confirmed-proof:
	mkdir -p $(CONFIRMED_WORK)
	set -o pipefail; for solver in yices z3; do \
		$(CONFIRMED_RUN) --solver $$solver --work $(CONFIRMED_WORK)/$$solver || exit 1; \
	done | tee $(CONFIRMED_WORK)/confirmed_proof.log

# With the decoder answer allowed 1,600 symbols after the hit, past the
# first pilot block, the induction must fail, and the prefix must lead
# to a trace from reset in which an output differs. Exit 2 (undecided or
# broken) does not count.
check-confirmed-proof-bad:
	mkdir -p $(CONFIRMED_WORK)/bad
	status=0; $(CONFIRMED_RUN) --decoder-bound $(CONFIRMED_BAD_BOUND) --prefix $(CONFIRMED_BAD)/prefix.txt \
		--work $(CONFIRMED_WORK)/bad > $(CONFIRMED_WORK)/bad/confirmed_proof.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
		cat $(CONFIRMED_WORK)/bad/confirmed_proof.log; \
		echo "confirmed_proof.py exit $$status, not a counterexample"; exit 1; \
	fi
	while IFS= read -r expected; do \
		grep -q -- "^$$expected" $(CONFIRMED_WORK)/bad/confirmed_proof.log \
			|| { echo "confirmed_proof.py missed: $$expected"; exit 1; }; \
	done < $(CONFIRMED_BAD)/expected.txt
	grep '^FAIL confirmed: ' $(CONFIRMED_WORK)/bad/confirmed_proof.log
