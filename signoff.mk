# Sign-off of the whole block from its sources. Both levels of release 1.0 are
# rebuilt to GDS, the ECO of release 1.1 is made on the routed top, the
# spares of release 1.2 are added to the routed slice and top, the top of
# release 1.3 is laid out again, and both levels of release 1.4 are laid out
# again. The sign-off command judges each, and the project's own checks run on
# the routed layouts of every release. The judgements run side by side, each
# top after the slice that it holds, and a clean run takes about two hours.
# A top's run holds up to 10 GB, and five at once ran out of the machine's
# 47 GB, so three run at a time.
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 3
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LEVELS = rop_slice dione_rop $(ECO_NAME) $(SLICE_ECO2_NAME) $(TOP_ECO2_NAME) $(R13_NAME) \
  $(SLICE_R14_NAME) $(R14_NAME)

# The run stands for a commit, so tracked files must be as committed.
signoff-checkout:
	@git diff --quiet HEAD -- || { git status --short --untracked-files=no; \
	  echo "signoff: the checkout differs from $$(git rev-parse --short HEAD), commit first"; exit 1; }
	@echo "signoff: commit $$(git rev-parse HEAD)"

# every stage of both levels is cleared, so that nothing built before is reused
signoff-clean:
	rm -rf $(BUILD)/synth/rop_slice $(BUILD)/synth/dione_rop $(BUILD)/synth/$(ECO_NAME) $(ECO_BUILD) \
	  $(LAYOUT_BUILD)/inputs $(SLICE_VIEWS) $(TOP_VIEWS) $(ECO_VIEWS) $(SLICE_ECO2_VIEWS) $(TOP_ECO2_VIEWS) $(R13_VIEWS) \
	  $(SLICE_R14_VIEWS) $(R14_VIEWS) \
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
	$(MAKE) --no-print-directory slice-r14-views slice-r14-final-rules
	$(MAKE) --no-print-directory r14-views r14-final-rules

# Every level is judged and the checks run even after a failure, so that one
# run lists all that is open. SIGNOFF OPEN and PARTIAL exit 0 but are not
# signed off, so each verdict is read from the last line of its log. A top
# is judged after the slice that it holds, whose own run must have judged the
# slice's GDS. The checks are called through a variable, so that make -n
# prints that line instead of running it.
signoff_checks = $(MAKE) --no-print-directory -k checks eco-checks eco2-checks r13-checks r14-checks

SIGNOFF_AFTER_dione_rop = rop_slice
SIGNOFF_AFTER_$(ECO_NAME) = rop_slice
SIGNOFF_AFTER_$(TOP_ECO2_NAME) = $(SLICE_ECO2_NAME)
SIGNOFF_AFTER_$(R13_NAME) = $(SLICE_ECO2_NAME)
SIGNOFF_AFTER_$(R14_NAME) = $(SLICE_R14_NAME)

.SECONDEXPANSION:
$(SIGNOFF_OUT)/%.verdict: $$(addprefix $(SIGNOFF_OUT)/,$$(addsuffix .verdict,$$(SIGNOFF_AFTER_$$*)))
	@echo "signoff run signoff/$*.toml"
	@TMPDIR=/tmp signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	tail -n 1 $(SIGNOFF_OUT)/$*.log; \
	verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$*.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	echo "$* $${verdict:-NONE}" > $@

$(SIGNOFF_OUT)/checks.verdict:
	@echo "make checks"
	@$(signoff_checks) > $(SIGNOFF_OUT)/checks.log 2>&1 \
	  && echo "checks PASS" > $@ \
	  || { grep -h 'FAIL' $(SIGNOFF_OUT)/checks.log | head -20; echo "checks FAIL" > $@; }

signoff-runs: $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .verdict,$(SIGNOFF_LEVELS) checks))

signoff:
	$(MAKE) --no-print-directory signoff-checkout
	$(MAKE) --no-print-directory signoff-build
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/verdicts.txt $(SIGNOFF_OUT)/*.verdict
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-runs
	@cat $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .verdict,$(SIGNOFF_LEVELS) checks)) > $(SIGNOFF_OUT)/verdicts.txt
	@passed=$$(awk '$$2 == "PASS" {printf " %s", $$1}' $(SIGNOFF_OUT)/verdicts.txt); \
	open=$$(awk '$$2 != "PASS" {printf " %s (%s)", $$1, $$2}' $(SIGNOFF_OUT)/verdicts.txt); \
	echo "signoff: passed$${passed:- nothing}, not signed off$${open:- nothing}"; \
	test -z "$$open" && test $$(wc -l < $(SIGNOFF_OUT)/verdicts.txt) -eq $(words $(SIGNOFF_LEVELS) checks)

.PHONY: signoff signoff-checkout signoff-clean signoff-build signoff-runs
