# four-state reset check

XCHECK_INPUT ?= $(BUILD)/4_place.odb

.PHONY: xcheck

xcheck: $(XCHECK_INPUT)
	scripts/xcheck.sh $(XCHECK_INPUT) </dev/null
