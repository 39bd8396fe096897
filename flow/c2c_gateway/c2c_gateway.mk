GATEWAY_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
GATEWAY_ROOT := $(abspath $(GATEWAY_FLOW)/../..)

include $(GATEWAY_ROOT)/tools/tools.mk

# LOCATIONS
GATEWAY_BUILD := $(GATEWAY_ROOT)/build/c2c_gateway
GATEWAY_STAMPS := $(GATEWAY_BUILD)/stamps
GATEWAY_KIT := $(GATEWAY_ROOT)/build/kit/asap7
GATEWAY_RESULTS := $(GATEWAY_BUILD)/orfs/results/asap7/c2c_gateway/base
GATEWAY_CPUS ?= 4-7

# The partition's abstract: LEF and one Liberty view a corner.
LINK_ABSTRACT_DIR ?= $(GATEWAY_ROOT)/build/c2c_link/abstract

# Leaves that the routed skew step clocks later for flat timing
# (route_skew.tcl, section Flat timing's plan); empty leaves the pass out.
GATEWAY_SKEW_PLAN ?= $(GATEWAY_ROOT)/$(GATEWAY_FLOW)/flat_skew.tsv

GATEWAY_ORFS = LINK_ABSTRACT_DIR=$(LINK_ABSTRACT_DIR) GATEWAY_SKEW_PLAN=$(GATEWAY_SKEW_PLAN) taskset -c $(GATEWAY_CPUS) \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(GATEWAY_ROOT)/$(GATEWAY_FLOW)/config.mk

# SYNTHESIS
# The partition stays a black box, known by its slow view only.
GATEWAY_SOURCES := $(addprefix $(GATEWAY_ROOT)/rtl/, \
    c2c_gateway.v chi_slice.v ring_master.v ring_node.v top_regs.v counters.v \
    link_ctrl.v reset_sync.v sync_ff.v clock_gate.v)
GATEWAY_SDC := $(GATEWAY_ROOT)/constraints/c2c_gateway_func.sdc
GATEWAY_SYNTH_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(GATEWAY_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*))) \
    $(LINK_ABSTRACT_DIR)/c2c_link_slow.lib

# The routed top holds LVT and SLVT cells, so checks of its netlist read
# both.
GATEWAY_CELL_LIBS = $(foreach vt,LVT SLVT,$(sort $(filter-out %FAKE.lib,$(wildcard $(GATEWAY_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
GATEWAY_CELL_LEFS = $(GATEWAY_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GATEWAY_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# STAGE INPUTS
# Each stamp holds checksums of a stage's inputs and is rewritten only when
# they change, so make restarts from the first stage whose inputs changed.
GATEWAY_SYNTH_INPUTS = $(GATEWAY_SOURCES) $(GATEWAY_SDC) $(GATEWAY_SYNTH_LIBS) \
    $(SYNTH_SCRIPT) $(GATEWAY_ROOT)/tools/tools.mk
GATEWAY_COMMON_INPUTS = $(GATEWAY_FLOW)/config.mk $(GATEWAY_FLOW)/parasitics.tcl $(GATEWAY_SDC) \
    $(addprefix $(LINK_ABSTRACT_DIR)/,c2c_link.lef c2c_link_fast.lib c2c_link_slow.lib c2c_link_typ.lib)
GATEWAY_FLOORPLAN_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_FLOW)/floorplan.tcl $(GATEWAY_FLOW)/scan_swap.tcl
GATEWAY_MACRO_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_FLOW)/macros.tcl $(GATEWAY_FLOW)/pins.tcl
GATEWAY_PDN_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_FLOW)/pdn.tcl
GATEWAY_PLACE_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_FLOW)/scan_stitch.tcl $(GATEWAY_FLOW)/port_buffers.tcl $(GATEWAY_FLOW)/region_members.tcl \
    $(GATEWAY_FLOW)/place_repair.tcl $(GATEWAY_ROOT)/flow/c2c_link/place_repair.tcl $(GATEWAY_ROOT)/tools/hooks/top_repair_reach.tcl
GATEWAY_SCAN_SDC := $(GATEWAY_ROOT)/constraints/c2c_gateway_scan.sdc
GATEWAY_CTS_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_SCAN_SDC) $(GATEWAY_FLOW)/cts_setup.tcl \
    $(GATEWAY_FLOW)/cts_repair.tcl $(GATEWAY_FLOW)/timing_modes.tcl $(GATEWAY_FLOW)/mesh_budgets.tcl $(GATEWAY_ROOT)/tools/tools.mk \
    $(GATEWAY_ROOT)/tools/hooks/top_noise_cures_off.tcl $(GATEWAY_ROOT)/tools/hooks/top_scan_enable_tree.tcl \
    $(GATEWAY_ROOT)/tools/hooks/top_repair_reach.tcl
GATEWAY_GRT_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_SCAN_SDC) $(GATEWAY_FLOW)/grt_setup.tcl \
    $(GATEWAY_FLOW)/timing_modes.tcl $(GATEWAY_FLOW)/mesh_budgets.tcl $(GATEWAY_FLOW)/notch_congestion.tcl $(GATEWAY_ROOT)/tools/hooks/top_noise_cures_off.tcl \
    $(GATEWAY_ROOT)/tools/hooks/top_repair_reach.tcl
GATEWAY_ROUTE_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_FLOW)/route_gate.tcl $(GATEWAY_ROOT)/tools/hooks/top_detail_route.tcl \
    $(GATEWAY_FLOW)/timing_modes.tcl $(GATEWAY_FLOW)/mesh_budgets.tcl $(GATEWAY_ROOT)/tools/hooks/top_routed_extract.tcl \
    $(GATEWAY_FLOW)/route_repair.tcl $(GATEWAY_FLOW)/route_skew.tcl $(GATEWAY_FLOW)/route_eco.tcl $(GATEWAY_FLOW)/route_plan.tcl $(GATEWAY_SKEW_PLAN) \
    $(GATEWAY_ROOT)/tools/hooks/top_routed_repair.tcl \
    $(GATEWAY_ROOT)/tools/hooks/top_routed_finish.tcl
GATEWAY_FINAL_INPUTS = $(GATEWAY_COMMON_INPUTS) $(GATEWAY_ROOT)/build/c2c_link/final.gds

# The partition's views and GDS are brought up to date before any stamp is
# taken, since every stage reads them.
.PHONY: gateway-force
$(GATEWAY_STAMPS)/%.sum: gateway-force | abstract-link
	@mkdir -p $(dir $@)
	@md5sum $(GATEWAY_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# SYNTH-TOP
.PHONY: synth-top
synth-top: $(GATEWAY_BUILD)/synth.v

$(GATEWAY_BUILD)/synth.v: $(GATEWAY_STAMPS)/synth.sum
	mkdir -p $(GATEWAY_BUILD)/synth
	cd $(GATEWAY_ROOT) && taskset -c $(GATEWAY_CPUS) env \
	    $(call synthesize,c2c_gateway,$(GATEWAY_SOURCES),$(GATEWAY_SDC),$(GATEWAY_SYNTH_LIBS),$@.new,$(GATEWAY_BUILD)/synth/stages,) \
	    > $(GATEWAY_BUILD)/synth/synth.log 2>&1 || { tail -20 $(GATEWAY_BUILD)/synth/synth.log; exit 1; }
	mv $@.new $@
	grep -E "cells|area|WNS|wns|tns" $(GATEWAY_BUILD)/synth/synth.log | tail -8

# FLOORPLAN-TOP
.PHONY: floorplan-top
floorplan-top: $(GATEWAY_RESULTS)/2_floorplan.odb

$(GATEWAY_RESULTS)/1_synth.odb: $(GATEWAY_BUILD)/synth.v $(GATEWAY_STAMPS)/floorplan.sum
	mkdir -p $(GATEWAY_RESULTS)
	cp $(GATEWAY_BUILD)/synth.v $(GATEWAY_RESULTS)/1_2_yosys.v
	cp $(GATEWAY_SDC) $(GATEWAY_RESULTS)/1_2_yosys.sdc
	$(GATEWAY_ORFS) do-1_synth

$(GATEWAY_RESULTS)/2_1_floorplan.odb: $(GATEWAY_RESULTS)/1_synth.odb
	$(GATEWAY_ORFS) do-2_1_floorplan

$(GATEWAY_RESULTS)/2_2_floorplan_macro.odb: $(GATEWAY_RESULTS)/2_1_floorplan.odb $(GATEWAY_STAMPS)/macro.sum
	$(GATEWAY_ORFS) do-2_2_floorplan_macro

$(GATEWAY_RESULTS)/2_3_floorplan_tapcell.odb: $(GATEWAY_RESULTS)/2_2_floorplan_macro.odb
	$(GATEWAY_ORFS) do-2_3_floorplan_tapcell

$(GATEWAY_RESULTS)/2_floorplan.odb: $(GATEWAY_RESULTS)/2_3_floorplan_tapcell.odb $(GATEWAY_STAMPS)/pdn.sum
	$(GATEWAY_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACE-TOP
.PHONY: place-top
place-top: $(GATEWAY_BUILD)/placed.odb $(GATEWAY_BUILD)/placed.def

$(GATEWAY_RESULTS)/3_3_place_gp.odb: $(GATEWAY_RESULTS)/2_floorplan.odb $(GATEWAY_STAMPS)/place.sum
	$(GATEWAY_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(GATEWAY_RESULTS)/3_4_place_resized.odb: $(GATEWAY_RESULTS)/3_3_place_gp.odb
	$(GATEWAY_ORFS) do-3_4_place_resized

$(GATEWAY_RESULTS)/3_place.odb: $(GATEWAY_RESULTS)/3_4_place_resized.odb
	$(GATEWAY_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(GATEWAY_BUILD)/placed.odb: $(GATEWAY_RESULTS)/3_place.odb
	cp $< $@

# The DEF is written by the placer's own database reader, and the timing
# report beside it comes from the same session.
$(GATEWAY_BUILD)/placed.def: $(GATEWAY_RESULTS)/3_place.odb $(GATEWAY_FLOW)/placed.tcl
	$(GATEWAY_ORFS) GATEWAY_DEF=$@ GATEWAY_REPORT=$(GATEWAY_BUILD)/placed_timing.rpt \
	    RUN_SCRIPT=$(GATEWAY_ROOT)/$(GATEWAY_FLOW)/placed.tcl RUN_LOG_NAME_STEM=3_9_placed run > $(GATEWAY_BUILD)/placed.log 2>&1 \
	    || { tail -20 $(GATEWAY_BUILD)/placed.log; exit 1; }
	grep -E "^(corner|wns|tns|utilization)" $(GATEWAY_BUILD)/placed_timing.rpt

# PICTURE-TOP
# The pictures are drawn by the open GUI from the DEF and halved by the
# partition's own script, one of the placed and one of the routed top.
.PHONY: picture-top picture-placed-top
picture-top: $(GATEWAY_ROOT)/doc/images/c2c_gateway_routed.png
picture-placed-top: $(GATEWAY_ROOT)/doc/images/c2c_gateway_placed.png

gateway_picture = mkdir -p $(dir $(3)); \
    cd $(GATEWAY_BUILD) && QT_QPA_PLATFORM=offscreen GATEWAY_KIT=$(GATEWAY_KIT) \
    LINK_LEF=$(LINK_ABSTRACT_DIR)/c2c_link.lef GATEWAY_DEF=$(1) GATEWAY_PNG=$(2) \
    taskset -c $(GATEWAY_CPUS) openroad -threads 4 -exit $(GATEWAY_ROOT)/$(GATEWAY_FLOW)/picture.tcl \
    > $(GATEWAY_BUILD)/picture.log 2>&1 || { tail -20 $(GATEWAY_BUILD)/picture.log; exit 1; }; \
    /usr/bin/python3 $(GATEWAY_ROOT)/flow/c2c_link/shrink_png.py $(2) $(3); \
    size=$$(stat -c %s $(3)); echo "picture: $$size bytes"; [ $$size -lt 300000 ]

$(GATEWAY_ROOT)/doc/images/c2c_gateway_placed.png: $(GATEWAY_BUILD)/placed.def $(GATEWAY_FLOW)/picture.tcl
	$(call gateway_picture,$<,$(GATEWAY_BUILD)/placed_full.png,$@)

$(GATEWAY_ROOT)/doc/images/c2c_gateway_routed.png: $(GATEWAY_BUILD)/final.gds $(GATEWAY_FLOW)/picture.tcl
	$(call gateway_picture,$(GATEWAY_BUILD)/final.def,$(GATEWAY_BUILD)/routed_full.png,$@)

# STAGE REPORTS
# Slack of both modes at each corner, the outputs against the mesh budgets,
# the insertion delay and skew of each clock, the links' clock pins against
# the mean arrival and the clock slew, from the given stage's database. Stage run times go to stage_times.txt.
gateway_report = cd $(GATEWAY_BUILD) && REPORT_DB=$(1) REPORT_STAGE=$(2) REPORT_FILE=$(GATEWAY_BUILD)/$(2)_report.txt \
    GATEWAY_KIT=$(GATEWAY_KIT) LINK_ABSTRACT_DIR=$(LINK_ABSTRACT_DIR) GATEWAY_FLOW_DIR=$(GATEWAY_ROOT)/$(GATEWAY_FLOW) \
    GATEWAY_FUNC_SDC=$(GATEWAY_SDC) GATEWAY_SCAN_SDC=$(GATEWAY_SCAN_SDC) \
    taskset -c $(GATEWAY_CPUS) $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(GATEWAY_ROOT)/$(GATEWAY_FLOW)/stage_report.tcl \
    > $(GATEWAY_BUILD)/$(2)_report.log 2>&1 || { tail -20 $(GATEWAY_BUILD)/$(2)_report.log; exit 1; }; \
    grep -E "^(slack|mesh|clock [a-z_]+ +[a-z]+ +registers|ports|slew|links)" $(GATEWAY_BUILD)/$(2)_report.txt

gateway_timed = start=$$(date +%s); $(1) || exit 1; echo "stage $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(GATEWAY_BUILD)/stage_times.txt

# CTS-TOP
.PHONY: cts-top
cts-top: $(GATEWAY_BUILD)/cts_report.txt

$(GATEWAY_RESULTS)/4_cts.odb: $(GATEWAY_RESULTS)/3_place.odb $(GATEWAY_STAMPS)/cts.sum
	$(call gateway_timed,$(GATEWAY_ORFS) do-4_1_cts do-4_cts,4_cts)

$(GATEWAY_BUILD)/cts_report.txt: $(GATEWAY_RESULTS)/4_cts.odb $(GATEWAY_FLOW)/stage_report.tcl
	$(call gateway_report,$<,cts)

# GRT-TOP
.PHONY: grt-top
grt-top: $(GATEWAY_BUILD)/grt_report.txt

$(GATEWAY_RESULTS)/5_1_grt.odb: $(GATEWAY_RESULTS)/4_cts.odb $(GATEWAY_STAMPS)/grt.sum
	$(call gateway_timed,$(GATEWAY_ORFS) do-5_1_grt,5_1_grt)

$(GATEWAY_BUILD)/grt_report.txt: $(GATEWAY_RESULTS)/5_1_grt.odb $(GATEWAY_FLOW)/stage_report.tcl
	$(call gateway_report,$<,grt)
	cat $(GATEWAY_BUILD)/notch_congestion.txt

# ROUTE-TOP
# Detailed routing starts only once the global route has no overflow and the
# timing is nearly met (route_gate.tcl). The final report writes 6_final.*
# and the GDS merges the partition's own under its instances.
.PHONY: route-top
route-top: $(GATEWAY_BUILD)/final.gds $(GATEWAY_BUILD)/route_report.txt

# Every detailed route of the stage writes a DRC report, the incremental ones
# only when they change wires. Each must be empty unless signoff/pending lists
# its count.
GATEWAY_REPORTS := $(GATEWAY_BUILD)/orfs/reports/asap7/c2c_gateway/base
$(GATEWAY_RESULTS)/5_route.odb: $(GATEWAY_RESULTS)/5_1_grt.odb $(GATEWAY_STAMPS)/route.sum
	rm -f $(GATEWAY_REPORTS)/5_route*_drc.rpt
	$(call gateway_timed,$(GATEWAY_ORFS) do-5_2_route,5_2_route)
	python3 $(GATEWAY_ROOT)/scripts/check_route_drc.py c2c_gateway $(GATEWAY_REPORTS)/5_route_drc.rpt \
	    $$(find $(GATEWAY_REPORTS) -maxdepth 1 -name '5_route_*_drc.rpt' | sort) \
	    --pending $(GATEWAY_ROOT)/signoff/pending
	$(call gateway_timed,$(GATEWAY_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,5_3_fillcell)

$(GATEWAY_RESULTS)/6_final.odb: $(GATEWAY_RESULTS)/5_route.odb
	$(call gateway_timed,$(GATEWAY_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_report)

$(GATEWAY_RESULTS)/6_final.gds: $(GATEWAY_RESULTS)/6_final.odb $(GATEWAY_STAMPS)/final.sum
	$(call gateway_timed,$(GATEWAY_ORFS) do-gds,6_final)

$(GATEWAY_BUILD)/final.gds: $(GATEWAY_RESULTS)/6_final.gds
	for f in def v spef odb; do cp $(GATEWAY_RESULTS)/6_final.$$f $(GATEWAY_BUILD)/final.$$f; done
	cp $< $@
	@echo "routed: $(GATEWAY_BUILD)/final.def $(GATEWAY_BUILD)/final.gds"

$(GATEWAY_BUILD)/route_report.txt: $(GATEWAY_RESULTS)/6_final.odb $(GATEWAY_FLOW)/stage_report.tcl
	$(call gateway_report,$<,route)

# ABSTRACT-TOP
# The top's LEF and one Liberty view a corner for the chip, each from a
# session of its own with only that corner loaded, from the functional
# constraints without driving cells. The LEF's obstructions cover the die's
# bounding box, notch included, so they are trimmed to the L outline, which
# leaves the notch free for the mesh tile.
GATEWAY_ABSTRACT := $(GATEWAY_BUILD)/abstract
gateway_corner_libs = $(foreach vt,LVT SLVT,$(sort $(filter-out %FAKE.lib,$(wildcard $(GATEWAY_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))) \
    $(LINK_ABSTRACT_DIR)/c2c_link_$(2).lib
gateway_abstract = ABSTRACT_DB=$(GATEWAY_BUILD)/final.odb ABSTRACT_SPEF=$(GATEWAY_BUILD)/final.spef ABSTRACT_VIEW=$(1) \
    ABSTRACT_OUT=$(2) ABSTRACT_LIBS='$(3)' ABSTRACT_SDC=$(GATEWAY_SDC) SDC_IDEAL_DRIVERS=1 PLATFORM_DIR=$(GATEWAY_KIT) \
    taskset -c $(GATEWAY_CPUS) $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(GATEWAY_ROOT)/$(GATEWAY_FLOW)/abstract.tcl \
    > $(2).log 2>&1 || { tail $(2).log; exit 1; }

.PHONY: abstract-top
abstract-top: route-top
	@mkdir -p $(GATEWAY_ABSTRACT)
	@$(call gateway_abstract,lef,$(GATEWAY_ABSTRACT)/c2c_gateway.lef,)
	@python3 $(GATEWAY_ROOT)/scripts/lef_outline.py $(GATEWAY_ABSTRACT)/c2c_gateway.lef $(GATEWAY_BUILD)/final.def
	@$(call gateway_abstract,slow,$(GATEWAY_ABSTRACT)/c2c_gateway_slow.lib,$(call gateway_corner_libs,SS,slow))
	@$(call gateway_abstract,typ,$(GATEWAY_ABSTRACT)/c2c_gateway_typ.lib,$(call gateway_corner_libs,TT,typ))
	@$(call gateway_abstract,fast,$(GATEWAY_ABSTRACT)/c2c_gateway_fast.lib,$(call gateway_corner_libs,FF,fast))
	@ls -l $(GATEWAY_ABSTRACT)
