# hand-off views of the final layout

VIEWS_INPUT ?= $(BUILD)/final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SPEF ?= $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_ENV = BUILD=$(BUILD) SDC=$(SDC) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR)

# $(call views_stage,SCRIPT,LOG,ENV) runs one view's session
define views_stage
@mkdir -p $(VIEWS_DIR); start=$$(date +%s); \
$(VIEWS_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 </dev/null \
  || { tail -n 20 $(2); echo "$(1) failed, see $(2)"; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s"
endef

VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib

.PHONY: views views_gds views_lef views_netlist views_sdc views_spef views_lib
views: $(VIEWS_FILES)

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_INPUT) $(call stamp,views_lef,flow/views_lef.tcl)
	$(call views_stage,flow/views_lef.tcl,$(VIEWS_DIR)/lef.log)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_INPUT) $(call stamp,views_netlist,flow/views_netlist.tcl)
	$(call views_stage,flow/views_netlist.tcl,$(VIEWS_DIR)/netlist.log)

$(VIEWS_DIR)/$(DESIGN)_pwr.v: $(VIEWS_DIR)/$(DESIGN).v

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_INPUT) $(call stamp,views_sdc,flow/views_sdc.tcl $(PNR_COMMON) constraints/func.sdc constraints/shift.sdc)
	$(call views_stage,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log,MODE=$* SDC=constraints/$*.sdc)

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_INPUT) $(call stamp,views_spef,flow/views_spef.tcl $(PNR_COMMON))
	$(call views_stage,flow/views_spef.tcl,$(VIEWS_DIR)/spef.log)

# one corner per session, see flow/views_timing.tcl
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_INPUT) $(VIEWS_SPEF) \
    $(call stamp,views_lib,flow/views_timing.tcl flow/settings.tcl $(SDC))
	$(call views_stage,flow/views_timing.tcl,$(VIEWS_DIR)/lib_$*.log,CORNER=$* SPEF=$(VIEWS_SPEF))

views_gds: $(VIEWS_DIR)/$(DESIGN).gds
views_lef: $(VIEWS_DIR)/$(DESIGN).lef
views_netlist: $(VIEWS_DIR)/$(DESIGN).v
views_sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
views_spef: $(VIEWS_DIR)/$(DESIGN).spef
views_lib: $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
