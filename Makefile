# Kinoite-RSMP build

DESIGN ?= kinoite_rsmp
# Each revision runs at a pinned thread count, so that its runs repeat exactly, and both fit side by
# side on 15 cores.
THREADS_kinoite_rsmp := 7
THREADS_kinoite_rsmp_blur := 7
THREADS := $(THREADS_$(DESIGN))
BUILD := build/$(DESIGN)
PYTHON ?= python3

export DESIGN THREADS

.PHONY: all help
all: place

help:
	@echo "make synth|floorplan|pdn|place [DESIGN=kinoite_rsmp|kinoite_rsmp_blur]"

# design file of each revision
ifeq ($(DESIGN),kinoite_rsmp)
DESIGN_JSON := design.json
else
DESIGN_JSON := designs/$(DESIGN).json
endif

# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call stamp,NAME,FILES) writes $(BUILD)/NAME.sha only when the hash differs
define stamp
$(shell mkdir -p $(BUILD) && cat $(2) 2>/dev/null | sha256sum | cut -d' ' -f1 > $(BUILD)/$(1).sha.new && (cmp -s $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha || mv $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha) && rm -f $(BUILD)/$(1).sha.new)$(BUILD)/$(1).sha
endef

include flow/synth.mk
include flow/pnr.mk
include model/model.mk
include flow/checks.mk
include flow/route.mk
include flow/views.mk

.PHONY: ci signoff
ci:
	scripts/ci.sh

# both revisions from a clean checkout to GDS and views, then sign-off and the project's checks
signoff:
	scripts/signoff.sh
