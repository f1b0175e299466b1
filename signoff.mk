# Sign-off of the whole block from its sources. Both levels of release 1.0 are
# rebuilt to GDS, the ECO of release 1.1 is made on the routed top, and the
# spares of release 1.2 are added to the routed slice and top, and the top of
# release 1.3 is laid out again. The sign-off command judges each, and the
# project's own checks run on the routed layouts of every release. It runs
# outside CI and takes about two and a half hours.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LEVELS = rop_slice dione_rop $(ECO_NAME) $(SLICE_ECO2_NAME) $(TOP_ECO2_NAME) $(R13_NAME)

# The run stands for a commit, so tracked files must be as committed.
signoff-checkout:
	@git diff --quiet HEAD -- || { git status --short --untracked-files=no; \
	  echo "signoff: the checkout differs from $$(git rev-parse --short HEAD), commit first"; exit 1; }
	@echo "signoff: commit $$(git rev-parse HEAD)"

# every stage of both levels is cleared, so that nothing built before is reused
signoff-clean:
	rm -rf $(BUILD)/synth/rop_slice $(BUILD)/synth/dione_rop $(BUILD)/synth/$(ECO_NAME) $(ECO_BUILD) \
	  $(LAYOUT_BUILD)/inputs $(SLICE_VIEWS) $(TOP_VIEWS) $(ECO_VIEWS) $(SLICE_ECO2_VIEWS) $(TOP_ECO2_VIEWS) $(R13_VIEWS) \
	  $(foreach level,rop_slice dione_rop,$(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/$(level)))

# the slice to GDS with its hand-off views, then the top on those views, then the ECO, then the spares
signoff-build: signoff-clean
	$(MAKE) --no-print-directory synth-slice
	$(MAKE) --no-print-directory slice-views slice-final-rules
	$(MAKE) --no-print-directory slice-typical-view
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory top-views top-final-rules
	$(MAKE) --no-print-directory eco-views eco-final-rules
	$(MAKE) --no-print-directory eco2-views eco2-final-rules
	$(MAKE) --no-print-directory r13-views r13-final-rules

# Every level is judged and the checks run even after a failure, so that one
# run lists all that is open. SIGNOFF OPEN and PARTIAL exit 0 but are not
# signed off, so each verdict is read from the last line of its log.
# The checks are called through a variable, so that make -n prints that line
# instead of running it.
signoff_checks = $(MAKE) --no-print-directory -k checks eco-checks eco2-checks r13-checks

signoff:
	$(MAKE) --no-print-directory signoff-checkout
	$(MAKE) --no-print-directory signoff-build
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/verdicts.txt
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff run signoff/$$level.toml"; \
	  TMPDIR=/tmp signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	  verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$$level.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	  echo "$$level $${verdict:-NONE}" >> $(SIGNOFF_OUT)/verdicts.txt; \
	done
	@echo "make checks"
	@$(signoff_checks) > $(SIGNOFF_OUT)/checks.log 2>&1 \
	  && echo "checks PASS" >> $(SIGNOFF_OUT)/verdicts.txt \
	  || { grep -h 'FAIL' $(SIGNOFF_OUT)/checks.log | head -20; echo "checks FAIL" >> $(SIGNOFF_OUT)/verdicts.txt; }
	@passed=$$(awk '$$2 == "PASS" {printf " %s", $$1}' $(SIGNOFF_OUT)/verdicts.txt); \
	open=$$(awk '$$2 != "PASS" {printf " %s (%s)", $$1, $$2}' $(SIGNOFF_OUT)/verdicts.txt); \
	echo "signoff: passed$${passed:- nothing}, not signed off$${open:- nothing}"; \
	test -z "$$open" && test $$(wc -l < $(SIGNOFF_OUT)/verdicts.txt) -eq $(words $(SIGNOFF_LEVELS) checks)

.PHONY: signoff signoff-checkout signoff-clean signoff-build
