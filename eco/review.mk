# Runs of the 1.1 testbench that stand outside its sign-off bench, which
# already holds the twelve runs that the sign-off command allows.
REVIEW_DESIGN := eco/dione_rop-review.json

review-bench: eco-sources
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(REVIEW_DESIGN) SIM_CONFIG=signoff/$(ECO_NAME).toml SIM_OUT=$(BUILD)/sim/review

.PHONY: review-bench
