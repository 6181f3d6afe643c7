FORMAL_BUILD ?= build/formal
FORMAL_RTL = $(addprefix rtl/,hbin_pkg.sv hbin_coalescer.sv hbin_coarse_store.sv hbin_prop.sv hbin_reset.sv \
	hbin_ingress.sv hbin_level_select.sv hbin_issue.sv)
FORMAL_FILES = $(addprefix formal/,hbin_reserve.sby hbin_coalescer_invariant.sv hbin_coalescer_formal.sv \
	hbin_reserve_formal.sv)
FORMAL_PROOFS = order oldest words count reserve
# sby counts its solver processes against -j
FORMAL_SBY = sby -j 4 -f formal/hbin_reserve.sby

.PHONY: prove prove-fails

# state bits of a task's model
formal_bits = $$(awk '/^; yosys-smt2-register/ {bits += $$4} END {print bits + 0}' $(1)/model/design_smt2*.smt2)

# Every assertion of every proof must be proven by k-induction, and both
# statements of the cover task reached. The property table comes from sby's
# status database; sby's own exit code and each task's status are checked too.
prove: $(FORMAL_RTL) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_BUILD)
	@rm -rf $(FORMAL_BUILD)/hbin $(FORMAL_BUILD)/hbin_*
	@start=$$(date +%s); \
	$(FORMAL_SBY) $(FORMAL_PROOFS) cover --prefix $(FORMAL_BUILD)/hbin > $(FORMAL_BUILD)/prove.log 2>&1; \
	echo "$$?" > $(FORMAL_BUILD)/prove.status; \
	echo "prove: $$(( $$(date +%s) - start )) s wall, log $(FORMAL_BUILD)/prove.log"
	@$(FORMAL_SBY) --prefix $(FORMAL_BUILD)/hbin --status --statusfmt csv --latest 2>&1 \
	  | awk -F, 'NF >= 10 && $$1 != "time"' > $(FORMAL_BUILD)/properties.csv
	@status=0; table=$(FORMAL_BUILD)/properties.csv; \
	for task in $(FORMAL_PROOFS); do \
	  dir=$(FORMAL_BUILD)/hbin_$$task; \
	  total=$$(awk -F, -v task=$$task '$$2 == task && $$7 == "ASSERT"' $$table | wc -l); \
	  proven=$$(awk -F, -v task=$$task '$$2 == task && $$7 == "ASSERT" && $$8 == "PASS"' $$table | wc -l); \
	  if test "$$total" -gt 0 && test "$$proven" = "$$total" && grep -qx 'PASS.*' $$dir/status \
	    && grep -q 'summary: successful proof by k-induction\.' $$dir/logfile.txt; then \
	    echo "pass  $$task: $$proven of $$total assertions proven by k-induction, depth $$(sed -n 's/^depth //p' $$dir/config.sby), $(call formal_bits,$$dir) state bits"; \
	  else echo "FAIL  $$task: $$proven of $$total assertions proven ($$dir/logfile.txt)"; status=1; fi; \
	done; \
	reached=$$(awk -F, '$$2 == "cover" && $$7 == "COVER" && $$8 == "PASS"' $$table | wc -l); \
	if test "$$reached" = 2 && grep -qx 'PASS.*' $(FORMAL_BUILD)/hbin_cover/status; then \
	  awk -F, '$$2 == "cover" && $$7 == "COVER" {print "pass  cover: " $$6 " reached at step " $$10 ", trace " $$9}' $$table; \
	else echo "FAIL  cover: $$reached of 2 statements reached ($(FORMAL_BUILD)/hbin_cover/logfile.txt)"; status=1; fi; \
	test "$$(cat $(FORMAL_BUILD)/prove.status)" = 0 || { echo "FAIL  sby returned $$(cat $(FORMAL_BUILD)/prove.status)"; status=1; }; \
	exit $$status

# The reserve proof, as a bounded run, must fail on a copy of the RTL with
# twelve entries for the same admission of eight live entries, and on one
# with thirteen entries that admits nine. Each must end in a counterexample to
# the insert rule of hbin_coalescer.sv, and the copy must differ from the RTL
# in the one line that the sed script names.
define formal_refute
	@rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)/rtl $(FORMAL_BUILD)/$(1)/formal
	@cp $(FORMAL_RTL) $(FORMAL_BUILD)/$(1)/rtl/ && cp $(FORMAL_FILES) $(FORMAL_BUILD)/$(1)/formal/
	@sed -i -f tests/cases/formal_$(1).sed $(FORMAL_BUILD)/$(1)/rtl/hbin_pkg.sv
	@grep -qx '  $(2)' $(FORMAL_BUILD)/$(1)/rtl/hbin_pkg.sv \
	  && test "$$(diff rtl/hbin_pkg.sv $(FORMAL_BUILD)/$(1)/rtl/hbin_pkg.sv | grep -c '^>')" = 1 \
	  || { echo "tests/cases/formal_$(1).sed did not change the RTL as intended"; exit 1; }
	@start=$$(date +%s); \
	if (cd $(FORMAL_BUILD)/$(1) && $(FORMAL_SBY) refute --prefix run > refute.log 2>&1); then \
	  echo "the proof passed $(FORMAL_BUILD)/$(1)"; exit 1; fi; \
	log=$(FORMAL_BUILD)/$(1)/refute.log; \
	line=$$(grep -n 'assert (free_total >=' $(FORMAL_BUILD)/$(1)/rtl/hbin_coalescer.sv | head -n 1 | cut -d: -f1); \
	trace=$$(sed -n 's/.*summary: counterexample trace: //p' $$log); \
	step=$$(sed -n "s/.*summary:   failed assertion .* at hbin_coalescer\.sv:$$line\.[0-9.-]* step \([0-9]*\)$$/\1/p" $$log | head -n 1); \
	grep -q 'DONE (FAIL, rc=2)' $$log && test -n "$$line" && test -n "$$step" && test -s "$(FORMAL_BUILD)/$(1)/$$trace" \
	  || { echo "FAIL $(1) did not fail with a trace for hbin_coalescer.sv:$$line ($$log)"; exit 1; }; \
	echo "$(1): hbin_coalescer.sv:$$line $$(sed -n "$${line}s/^ *//p" $(FORMAL_BUILD)/$(1)/rtl/hbin_coalescer.sv)"; \
	echo "$(1): fails at step $$step, trace $(FORMAL_BUILD)/$(1)/$$trace, $$(( $$(date +%s) - start )) s wall"
endef

prove-fails: $(FORMAL_RTL) $(FORMAL_FILES) tests/cases/formal_entries_twelve.sed tests/cases/formal_admit_nine.sed
	$(call formal_refute,entries_twelve,localparam int COALESCER_ENTRIES = 12;)
	$(call formal_refute,admit_nine,localparam int COALESCER_ADMIT = 9;)
	@echo "the reserve proof fails on both bad copies of the RTL, as it should"
