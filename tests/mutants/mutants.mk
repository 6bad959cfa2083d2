# Mutants of CTRL.RESTORE_DIS in layout A1 of the final revision

MUTANTS_A1 := tests/mutants/run_mutants.sh
MUTANTS_A1_BAD_LOG := build/mutants-a1-bad.log

.PHONY: mutants-a1 mutants-a1-bad

# Every mutant must fail a run, and the unmutated copy must pass them all
mutants-a1:
	$(MUTANTS_A1)

# A mutant that changes nothing must be reported as a survivor
mutants-a1-bad:
	@mkdir -p build
	@$(MUTANTS_A1) --bad > $(MUTANTS_A1_BAD_LOG) 2>&1; \
	  status=$$?; \
	  cat $(MUTANTS_A1_BAD_LOG); \
	  if [ $$status -ne 0 ] && grep -q "a1_no_change *SURVIVED" $(MUTANTS_A1_BAD_LOG); then \
	    echo "mutants-a1-bad: the survivor was reported, as it must be"; \
	  else \
	    echo "mutants-a1-bad: the survivor was not reported"; exit 1; \
	  fi
