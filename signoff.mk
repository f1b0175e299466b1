# Sign-off of the whole block from its sources. Both levels of release 1.0 are
# rebuilt to GDS, the ECO of release 1.1 is made on the routed top, the
# spares of release 1.2 are added to the routed slice and top, the top of
# release 1.3 is laid out again, both levels of releases 1.4 and 1.5 are
# laid out again, and ECO 3 is made on the routed top of 1.4 (release 1.6).
# The sign-off command judges each, and the project's own
# checks run on the routed layouts of every release.
#
# The layouts are built one at a time, slices first, and each judgement starts
# as soon as its own layout is built, so that building and judging overlap.
# A top's judgement holds up to 10 GB, and five at once ran out of the
# machine's 47 GB, so three judgements run beside the build or the checks.
# A judgement that waits for a slot holds a make job while it waits, so make
# gets a job for every judgement and one for the build chain or the checks,
# and the slots alone bound how many judgements run.
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 3
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_BUILT := $(SIGNOFF_OUT)/built
SIGNOFF_LEVELS = rop_slice dione_rop $(ECO_NAME) $(SLICE_ECO2_NAME) $(TOP_ECO2_NAME) $(R13_NAME) \
  $(SLICE_R14_NAME) $(R14_NAME) $(SLICE_G11_NAME) $(G11_NAME) $(ECO3_NAME)

# The run stands for a commit, so tracked files must be as committed.
signoff-checkout:
	@git diff --quiet HEAD -- || { git status --short --untracked-files=no; \
	  echo "signoff: the checkout differs from $$(git rev-parse --short HEAD), commit first"; exit 1; }
	@echo "signoff: commit $$(git rev-parse HEAD)"

# every stage of both levels is cleared, so that nothing built before is reused
signoff-clean:
	rm -rf $(BUILD)/synth/rop_slice $(BUILD)/synth/dione_rop $(BUILD)/synth/$(ECO_NAME) $(ECO_BUILD) \
	  $(BUILD)/synth/$(ECO3_NAME) $(ECO3_BUILD) $(ECO3_VIEWS) \
	  $(LAYOUT_BUILD)/inputs $(SLICE_VIEWS) $(TOP_VIEWS) $(ECO_VIEWS) $(SLICE_ECO2_VIEWS) $(TOP_ECO2_VIEWS) $(R13_VIEWS) \
	  $(SLICE_R14_VIEWS) $(R14_VIEWS) $(SLICE_G11_VIEWS) $(G11_VIEWS) $(SIGNOFF_BUILT) \
	  $(foreach level,rop_slice dione_rop,$(foreach kind,results logs objects reports,$(LAYOUT_BUILD)/$(kind)/asap7/$(level)))

# The builds form one chain, so that no two run at once. Each recipe builds
# serially within itself and leaves a stamp that its judgement waits for.
signoff_build = $(MAKE) -j1 --no-print-directory
SIGNOFF_BUILD_ORDER = rop_slice $(SLICE_R14_NAME) $(SLICE_G11_NAME) dione_rop $(ECO_NAME) eco2 $(R13_NAME) $(R14_NAME) \
  $(ECO3_NAME) $(G11_NAME)
SIGNOFF_BUILD_rop_slice = synth-slice slice-views slice-final-rules slice-typical-view
SIGNOFF_BUILD_$(SLICE_R14_NAME) = slice-r14-views slice-r14-final-rules
SIGNOFF_BUILD_$(SLICE_G11_NAME) = slice-g11-views slice-g11-final-rules
SIGNOFF_BUILD_dione_rop = synth-top top-views top-final-rules
SIGNOFF_BUILD_$(ECO_NAME) = eco-views eco-final-rules
SIGNOFF_BUILD_eco2 = eco2-views eco2-final-rules
SIGNOFF_BUILD_$(R13_NAME) = r13-views r13-final-rules
SIGNOFF_BUILD_$(R14_NAME) = r14-views r14-final-rules
SIGNOFF_BUILD_$(ECO3_NAME) = synth-eco3 eco3-views eco3-final-rules
SIGNOFF_BUILD_$(G11_NAME) = g11-views g11-final-rules

# the build that makes each judged layout
SIGNOFF_BUILT_$(SLICE_ECO2_NAME) = eco2
SIGNOFF_BUILT_$(TOP_ECO2_NAME) = eco2
signoff_built = $(SIGNOFF_BUILT)/$(or $(SIGNOFF_BUILT_$(1)),$(1))

define signoff_build_step
$(SIGNOFF_BUILT)/$(word $(1),$(SIGNOFF_BUILD_ORDER)): $(if $(filter-out 1,$(1)),$(SIGNOFF_BUILT)/$(word $(shell expr $(1) - 1),$(SIGNOFF_BUILD_ORDER)))
	@echo "build $(word $(1),$(SIGNOFF_BUILD_ORDER))"
	@mkdir -p $(SIGNOFF_BUILT)
	@start=$$$$(date +%s); $(signoff_build) $(SIGNOFF_BUILD_$(word $(1),$(SIGNOFF_BUILD_ORDER))) \
	  > $(SIGNOFF_BUILT)/$(word $(1),$(SIGNOFF_BUILD_ORDER)).log 2>&1 \
	  || { tail -30 $(SIGNOFF_BUILT)/$(word $(1),$(SIGNOFF_BUILD_ORDER)).log; exit 1; }; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $$@
endef
$(foreach step,$(shell seq $(words $(SIGNOFF_BUILD_ORDER))),$(eval $(call signoff_build_step,$(step))))

signoff-build: $(SIGNOFF_BUILT)/$(lastword $(SIGNOFF_BUILD_ORDER))

# Every level is judged and the checks run even after a failure, so that one
# run lists all that is open. SIGNOFF OPEN and PARTIAL exit 0 but are not
# signed off, so each verdict is read from the last line of its log. A top
# is judged after the slice that it holds, whose own run must have judged the
# slice's GDS. The project's own checks of each release give a verdict of
# their own. They are called through a variable, so that make -n prints that
# line instead of running them.
SIGNOFF_CHECKS = checks eco-checks eco2-checks r13-checks r14-checks g11-checks eco3-checks
signoff_check = $(MAKE) --no-print-directory -k

SIGNOFF_AFTER_dione_rop = rop_slice
SIGNOFF_AFTER_$(ECO_NAME) = rop_slice
SIGNOFF_AFTER_$(TOP_ECO2_NAME) = $(SLICE_ECO2_NAME)
SIGNOFF_AFTER_$(R13_NAME) = $(SLICE_ECO2_NAME)
SIGNOFF_AFTER_$(R14_NAME) = $(SLICE_R14_NAME)
SIGNOFF_AFTER_$(G11_NAME) = $(SLICE_G11_NAME)
SIGNOFF_AFTER_$(ECO3_NAME) = $(SLICE_R14_NAME)

# The levels of the current release are judged with the release bars.
SIGNOFF_RELEASE = $(SLICE_R14_NAME) $(ECO3_NAME)

# A judgement takes one of SIGNOFF_PARALLEL lock files and waits while all
# are held, so that the build and the checks never push the count over it.
signoff_slots = $(shell seq $(SIGNOFF_PARALLEL))

.SECONDEXPANSION:
$(SIGNOFF_OUT)/%.verdict: $$(call signoff_built,$$*) $$(addprefix $(SIGNOFF_OUT)/,$$(addsuffix .verdict,$$(SIGNOFF_AFTER_$$*)))
	@while :; do \
	  for slot in $(signoff_slots); do \
	    flock -n -E 99 $(SIGNOFF_OUT)/slot$$slot.lock sh -c 'echo "signoff run signoff/$*.toml$(if $(filter $*,$(SIGNOFF_RELEASE)), --release)"; \
	      TMPDIR=/tmp signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(if $(filter $*,$(SIGNOFF_RELEASE)),--release) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	      exit 0'; \
	    test $$? -eq 99 || break 2; \
	  done; \
	  sleep 20; \
	done; \
	tail -n 1 $(SIGNOFF_OUT)/$*.log; \
	verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$*.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	echo "$* $${verdict:-NONE}" > $@

$(SIGNOFF_OUT)/checks.verdict: $(SIGNOFF_BUILT)/$(lastword $(SIGNOFF_BUILD_ORDER))
	@rm -f $@.part
	@for target in $(SIGNOFF_CHECKS); do \
	  echo "make $$target"; \
	  if $(signoff_check) $$target > $(SIGNOFF_OUT)/$$target.log 2>&1; then verdict=PASS; \
	  else grep -h 'FAIL' $(SIGNOFF_OUT)/$$target.log | head -20; verdict=FAIL; fi; \
	  echo "$$target $$verdict" | tee -a $@.part; \
	done
	@mv $@.part $@

# the checks first, so that they take the build's place once it ends
signoff-runs: $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .verdict,checks $(SIGNOFF_LEVELS)))

signoff:
	$(MAKE) --no-print-directory signoff-checkout
	$(MAKE) --no-print-directory signoff-clean
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/verdicts.txt $(SIGNOFF_OUT)/*.verdict
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(words checks $(SIGNOFF_LEVELS)) signoff-runs; \
	echo "signoff: builds and judgements took $$(( $$(date +%s) - start )) s"
	@for level in $(SIGNOFF_LEVELS); do \
	  cat $(SIGNOFF_OUT)/$$level.verdict 2> /dev/null || echo "$$level NOT-BUILT"; \
	done > $(SIGNOFF_OUT)/verdicts.txt
	@cat $(SIGNOFF_OUT)/checks.verdict >> $(SIGNOFF_OUT)/verdicts.txt 2> /dev/null \
	  || for target in $(SIGNOFF_CHECKS); do echo "$$target NOT-RUN"; done >> $(SIGNOFF_OUT)/verdicts.txt
	@passed=$$(awk '$$2 == "PASS" {printf " %s", $$1}' $(SIGNOFF_OUT)/verdicts.txt); \
	open=$$(awk '$$2 != "PASS" {printf " %s (%s)", $$1, $$2}' $(SIGNOFF_OUT)/verdicts.txt); \
	echo "signoff: passed$${passed:- nothing}, not signed off$${open:- nothing}"; \
	test -z "$$open" && test $$(wc -l < $(SIGNOFF_OUT)/verdicts.txt) -eq $(words $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS))

.PHONY: signoff signoff-checkout signoff-clean signoff-build signoff-runs
