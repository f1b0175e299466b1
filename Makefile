BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

all: synth-slice synth-top

# design files of a level, from its design description
description_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_files = $(call description_files,designs/$(1).json)

# A stamp holds the hashes of its inputs and is rewritten only when they change, so that
# a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@test -n "$(strip $(1))" || { echo "$@: no inputs"; exit 1; }
@sha256sum $(1) > $@.new
@echo '$(strip $(2))' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include flow/layout.mk
include checks/checks.mk
include ci.mk
include flow/pictures.mk
include flow/handoff.mk
include eco/eco.mk
include scripts/bumps.mk
include eco/eco2.mk
include eco/review.mk
include flow/top_r13.mk
include flow/slice_r14.mk
include flow/top_r14.mk
include flow/slice_g11.mk
include flow/top_g11.mk
include eco/eco3.mk
include scripts/spares.mk
include scripts/hold_count.mk
include scripts/hold_stages.mk
include scripts/hold_account.mk
include scripts/vt_mix.mk
include scripts/regions.mk
include signoff.mk

FORCE:

.PHONY: all FORCE
