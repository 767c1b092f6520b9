# clock tree, routing and final layout

$(BUILD)/5_cts.odb: PNR_ENV += MIRROR_STAGE=5_cts
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(call stamp,cts,flow/cts.tcl flow/mirror.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/cts.tcl,$(BUILD)/5_cts.log)
	$(call openroad_stage,flow/mirror.tcl,$(BUILD)/5_cts_mirror.log)

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb $(call stamp,groute,flow/groute.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/groute.tcl,$(BUILD)/6_groute.log)

$(BUILD)/7_route.odb: $(BUILD)/6_groute.odb $(call stamp,route,flow/route.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/route.tcl,$(BUILD)/7_route.log)

# three ECO rounds, each passing the database through when the one before leaves no miss; the third
# adds useful skew at the registers that still miss setup
$(BUILD)/8_eco.odb: PNR_ENV += ECO_INPUT=7_route ECO_OUTPUT=8_eco ECO_USEFUL_SKEW=0
$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb $(call stamp,eco,flow/eco.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/eco.tcl,$(BUILD)/8_eco.log)

$(BUILD)/9_eco.odb: PNR_ENV += ECO_INPUT=8_eco ECO_OUTPUT=9_eco ECO_USEFUL_SKEW=0
$(BUILD)/9_eco.odb: $(BUILD)/8_eco.odb $(call stamp,eco,flow/eco.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/eco.tcl,$(BUILD)/9_eco.log)

$(BUILD)/10_eco.odb: PNR_ENV += ECO_INPUT=9_eco ECO_OUTPUT=10_eco ECO_USEFUL_SKEW=1
$(BUILD)/10_eco.odb: $(BUILD)/9_eco.odb $(call stamp,eco,flow/eco.tcl $(PNR_COMMON) $(SDC))
	$(call openroad_stage,flow/eco.tcl,$(BUILD)/10_eco.log)

$(BUILD)/final.gds: $(BUILD)/10_eco.odb $(call stamp,final,flow/final.tcl $(PNR_COMMON))
	$(call openroad_stage,flow/final.tcl,$(BUILD)/final.log)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

.PHONY: cts groute route eco final clock_report clock_tree_report clock_power_estimate cts_sta groute_sta route_sta
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/final.gds

# insertion and skew by clock, and for the port registers
clock_report: $(BUILD)/5_cts.odb
	CLOCK_INPUT=$< $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl </dev/null

# clock cells, wire, levels and insertion by region, on the estimates of a stage (CLOCK_STAGE)
CLOCK_STAGE ?= 5_cts
clock_tree_report: $(BUILD)/$(CLOCK_STAGE).odb
	CLOCK_INPUT=$< $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree_report.tcl </dev/null

# the clock group's power on a stage's estimates, with the clocks' own activity
clock_power_estimate: $(BUILD)/$(CLOCK_STAGE).odb
	CLOCK_INPUT=$< $(OPENROAD) -no_init -no_splash -exit scripts/clock_power_estimate.tcl </dev/null

cts_sta groute_sta route_sta: %_sta:
	STA_INPUT=$(firstword $(wildcard $(BUILD)/*_$*.odb)) $(OPENROAD) -no_init -no_splash -exit flow/sta_report.tcl </dev/null

# pictures of the final layout: the floorplan with cells by region, and the metals
$(BUILD)/final.png: $(BUILD)/final.odb scripts/layout_picture.py scripts/block_geometry.py
	$(OPENROAD_PYTHON) scripts/layout_picture.py $< $@ </dev/null

$(BUILD)/final_metals.png: $(BUILD)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@

.PHONY: final_picture
final_picture: $(BUILD)/final.png $(BUILD)/final_metals.png

# cell area from synthesis to the final layout, by cause
.PHONY: area_report
area_report: $(BUILD)/final.odb
	$(OPENROAD_PYTHON) scripts/area_by_cause.py $< $(BUILD)/synth_report.txt </dev/null

# estimates against the routed layout's extraction, net by net, and the layer RC fitted to it
.PHONY: rc_correlation
rc_correlation: $(BUILD)/7_route.odb
	RC_BUILD=$(BUILD) RC_OUT=$(BUILD)/rc_correlation $(OPENROAD) -no_init -no_splash -exit scripts/rc_correlation.tcl </dev/null
