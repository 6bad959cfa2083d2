# Own mutants of the final revision: the logic of CTRL.RESTORE_DIS, and the AXI4-Lite port's
# capture of its write address, write data and read address

MUTANTS_RESTORE_DIS := tests/mutants/run_mutants.sh
MUTANTS_RESTORE_DIS_BAD_LOG := build/mutants-restore-dis-bad.log

.PHONY: mutants-restore-dis mutants-restore-dis-bad mutants-port

# Every mutant must fail a run, and the unmutated copy must pass them all
mutants-restore-dis:
	$(MUTANTS_RESTORE_DIS)

# The same for the port's mutants, judged by the same script
mutants-port:
	$(MUTANTS_RESTORE_DIS) --set port

# A mutant that changes nothing must be reported as a survivor
mutants-restore-dis-bad:
	@mkdir -p build
	@$(MUTANTS_RESTORE_DIS) --bad > $(MUTANTS_RESTORE_DIS_BAD_LOG) 2>&1; \
	  status=$$?; \
	  cat $(MUTANTS_RESTORE_DIS_BAD_LOG); \
	  if [ $$status -ne 0 ] && grep -q "restore_dis_no_change *SURVIVED" $(MUTANTS_RESTORE_DIS_BAD_LOG); then \
	    echo "mutants-restore-dis-bad: the survivor was reported, as it must be"; \
	  else \
	    echo "mutants-restore-dis-bad: the survivor was not reported"; exit 1; \
	  fi
