# rtl of the revision
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
REVISION_PACKAGE := $(if $(filter kinoite_rsmp_blur,$(DESIGN)),rtl/revision_blur.sv,rtl/revision_base.sv)
RTL_FILES := rtl/kinoite_pkg.sv $(REVISION_PACKAGE) $(filter-out rtl/kinoite_pkg.sv rtl/revision_%.sv,$(sort $(wildcard rtl/*.sv)))
endif

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_FLOW := flow/synth.mk flow/synth.tcl flow/abc.script flow/buffer_unmap.v flow/synth_report.py

.PHONY: synth
synth: $(BUILD)/synth.v

# the file list is hashed with the files, so that a dropped file reruns synthesis too
SYNTH_FILE_LIST := $(shell mkdir -p $(BUILD) && echo $(RTL_FILES) > $(BUILD)/synth_files.txt && echo $(BUILD)/synth_files.txt)

$(BUILD)/synth.v: $(call stamp,synth,$(SYNTH_FILE_LIST) $(RTL_FILES) $(SYNTH_FLOW) $(wildcard $(DESIGN_JSON)))
	@test -n "$(RTL_FILES)" || { echo "no RTL files for $(DESIGN)"; exit 1; }
	BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_report.py $(BUILD)/synth_stat.json $@ $(BUILD)/synth_report.txt $(SYNTH_LIBS)
	@cat $(BUILD)/synth_report.txt | sed -n '1,/^$$/p'
