LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(LINK_ROOT)/tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
LINK_FLOW := $(LINK_ROOT)/flow/c2c_link
LINK_BUILD := $(LINK_ROOT)/build/c2c_link
LINK_WORK := $(LINK_BUILD)/flow
LINK_RESULTS := $(LINK_WORK)/results/asap7/c2c_link/base
LINK_STAMPS := $(LINK_BUILD)/stamps
LINK_KIT := $(LINK_ROOT)/build/kit/asap7
LINK_LIBS := $(LINK_KIT)/lib/NLDM
LINK_CONFIG := $(LINK_FLOW)/config.mk
LINK_FUNC_SDC := $(LINK_ROOT)/constraints/c2c_link_func.sdc

# KIT
.PHONY: kit
kit:
	$(LINK_ROOT)/flow/kit/setup.sh

# SYNTHESIS
# The RTL is one module a file, named after the module, so the files are
# found by following the instances down from c2c_link.
define link_rtl_search
cd $(LINK_ROOT)/rtl && todo=c2c_link; seen=; \
while [ -n "$$todo" ]; do \
    set -- $$todo; module=$$1; shift; todo="$$*"; \
    case " $$seen " in *" $$module "*) continue ;; esac; \
    seen="$$seen $$module"; \
    for word in $$(grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+(#|[A-Za-z_][A-Za-z0-9_]*\s*\()' $$module.v 2>/dev/null | awk '{print $$1}' | sort -u); do \
        [ -f $$word.v ] && todo="$$todo $$word"; \
    done; \
done; echo $$seen
endef
LINK_RTL ?= $(addprefix $(LINK_ROOT)/rtl/,$(addsuffix .v,$(shell $(link_rtl_search))))
LINK_PARAMETERS ?=

# LVT gives the flops and most of the logic, SLVT the few cells that the
# slowest paths need. The macro's view comes last.
LINK_VT ?= LVT SLVT
link_corner_libs = $(foreach vt,$(LINK_VT),$(sort $(filter-out %FAKE.lib,$(wildcard $(LINK_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))) \
    $(LINK_LIBS)/fakeregfile_64x64.lib
LINK_SYNTH_INPUTS = $(LINK_RTL) $(LINK_FUNC_SDC) $(SYNTH_SCRIPT) $(LINK_ROOT)/tools/tools.mk $(LINK_KIT).sha256

.PHONY: synth-link
synth-link: kit
	@mkdir -p $(LINK_STAMPS)
	@key=$$( (echo '$(LINK_PARAMETERS) $(LINK_VT) $(SYNTH_DONT_USE_CELLS)'; cat $(LINK_SYNTH_INPUTS)) | sha256sum | cut -c1-16); \
	if [ -f $(LINK_BUILD)/synth.v ] && [ "$$(cat $(LINK_STAMPS)/synth 2>/dev/null)" = "$$key" ]; then \
	    echo "synthesis is up to date"; \
	else \
	    rm -f $(LINK_STAMPS)/synth; \
	    start=$$(date +%s); \
	    $(call synthesize,c2c_link,$(LINK_RTL),$(LINK_FUNC_SDC),$(call link_corner_libs,SS),$(LINK_BUILD)/synth.v,$(LINK_BUILD)/synth_stages,$(LINK_PARAMETERS)) \
	        > $(LINK_BUILD)/synth.log 2>&1 || { tail -20 $(LINK_BUILD)/synth.log; exit 1; }; \
	    echo "synthesis took $$(( $$(date +%s) - start )) s"; \
	    echo $$key > $(LINK_STAMPS)/synth; \
	fi

# LAYOUT STAGES
# Each stage of the flow saves its database. A stage runs again only when
# the content of its inputs changed or an earlier stage ran again.
LINK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LINK_CONFIG) \
    WORK_HOME=$(LINK_WORK) FLOW_VARIANT=base NUM_CORES=$(TOOL_THREADS) \
    'DONT_USE_CELLS=$(SYNTH_DONT_USE_CELLS)'
LINK_COMMON = $(LINK_CONFIG) $(LINK_ROOT)/tools/tools.mk $(LINK_FUNC_SDC) $(LINK_KIT).sha256

LINK_FLOORPLAN_STAGES = \
    1_synth:$(LINK_BUILD)/synth.v \
    2_1_floorplan:$(LINK_FLOW)/floorplan.tcl,$(LINK_FLOW)/scan_swap.tcl,$(LINK_FLOW)/pins.tcl \
    2_2_floorplan_macro:$(LINK_FLOW)/macros.tcl \
    2_3_floorplan_tapcell: \
    2_4_floorplan_pdn:$(LINK_FLOW)/pdn.tcl \
    2_floorplan:
LINK_PLACE_STAGES = $(LINK_FLOORPLAN_STAGES) \
    3_1_place_gp_skip_io: \
    3_2_place_iop: \
    3_3_place_gp:$(LINK_FLOW)/scan_stitch.tcl \
    3_4_place_resized:$(LINK_FLOW)/place_repair.tcl \
    3_5_place_dp: \
    3_place:
LINK_CTS_STAGES = $(LINK_PLACE_STAGES) \
    4_1_cts:$(LINK_FLOW)/cts_setup.tcl,$(LINK_FLOW)/macro_clock.tcl,$(LINK_FLOW)/cts_repair.tcl \
    4_cts:
LINK_GRT_STAGES = $(LINK_CTS_STAGES) \
    5_1_grt:
LINK_ROUTE_STAGES = $(LINK_GRT_STAGES) \
    5_2_route: \
    5_3_fillcell: \
    5_route: \
    6_1_fill: \
    6_report: \
    6_final:

# The copy steps of the flow also bring the stage's SDC along.
define link_stages
	@mkdir -p $(LINK_STAMPS) $(LINK_RESULTS)
	@cmp -s $(LINK_BUILD)/synth.v $(LINK_RESULTS)/1_2_yosys.v || cp $(LINK_BUILD)/synth.v $(LINK_RESULTS)/1_2_yosys.v
	@cmp -s $(LINK_FUNC_SDC) $(LINK_RESULTS)/1_2_yosys.sdc || cp $(LINK_FUNC_SDC) $(LINK_RESULTS)/1_2_yosys.sdc
	@set -e; previous=""; again=0; \
	for entry in $(1); do \
	    stage=$${entry%%:*}; inputs=$$(echo "$${entry#*:}" | tr , ' '); \
	    key=$$( (echo "$$previous"; cat $(LINK_COMMON) $$inputs) | sha256sum | cut -c1-16); \
	    case $$stage in \
	        6_report) result=6_final.odb ;; \
	        6_final) result=6_final.gds ;; \
	        *) result=$$stage.odb ;; \
	    esac; \
	    if [ $$again = 0 ] && [ -f $(LINK_RESULTS)/$$result ] && [ "$$(cat $(LINK_STAMPS)/$$stage 2>/dev/null)" = "$$key" ]; then \
	        echo "stage $$stage is up to date"; \
	    else \
	        again=1; rm -f $(LINK_STAMPS)/$$stage; start=$$(date +%s); \
	        case $$stage in \
	            2_floorplan|3_place|5_route) $(LINK_ORFS) do-$$stage do-$$stage.sdc ;; \
	            6_1_fill) $(LINK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc ;; \
	            6_final) $(LINK_ORFS) do-gds ;; \
	            4_1_cts|4_cts|5_*|6_*) $(LINK_ORFS) NUM_CORES=$(LINK_ROUTE_THREADS) do-$$stage ;; \
	            *) $(LINK_ORFS) do-$$stage ;; \
	        esac; \
	        echo "stage $$stage took $$(( $$(date +%s) - start )) s" | tee -a $(LINK_BUILD)/stage_times.txt; \
	        echo $$key > $(LINK_STAMPS)/$$stage; \
	    fi; \
	    previous=$$key; \
	done
endef

.PHONY: floorplan-link place-link
floorplan-link: synth-link
	$(call link_stages,$(LINK_FLOORPLAN_STAGES))

place-link: synth-link
	$(call link_stages,$(LINK_PLACE_STAGES))
	@cmp -s $(LINK_RESULTS)/3_place.odb $(LINK_BUILD)/placed.odb && [ -f $(LINK_BUILD)/placed.def ] || { \
	    cp $(LINK_RESULTS)/3_place.odb $(LINK_BUILD)/placed.odb; \
	    cp $(LINK_RESULTS)/3_place.sdc $(LINK_BUILD)/placed.sdc; \
	    LINK_BUILD=$(LINK_BUILD) $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(LINK_FLOW)/write_def.tcl > $(LINK_BUILD)/write_def.log 2>&1 \
	        || { tail $(LINK_BUILD)/write_def.log; exit 1; }; }
	@echo "placed: $(LINK_BUILD)/placed.odb $(LINK_BUILD)/placed.def"

# CLOCK TREE AND ROUTING
# These stages run on more threads, pinned, so that a run repeats exactly.
LINK_ROUTE_THREADS ?= 8

.PHONY: cts-link grt-link route-link
cts-link: synth-link
	$(call link_stages,$(LINK_CTS_STAGES))

grt-link: synth-link
	$(call link_stages,$(LINK_GRT_STAGES))

# The routed block: DEF, GDS, netlist and the extraction of the final report.
# The detailed route's own DRC report must be empty unless signoff/pending
# lists its count.
route-link: synth-link
	$(call link_stages,$(LINK_ROUTE_STAGES))
	@python3 $(LINK_ROOT)/scripts/check_route_drc.py c2c_link $(LINK_WORK)/reports/asap7/c2c_link/base/5_route_drc.rpt \
	    --pending $(LINK_ROOT)/signoff/pending
	@for f in def gds v spef; do \
	    cmp -s $(LINK_RESULTS)/6_final.$$f $(LINK_BUILD)/final.$$f || cp $(LINK_RESULTS)/6_final.$$f $(LINK_BUILD)/final.$$f; \
	done
	@cmp -s $(LINK_RESULTS)/6_final.odb $(LINK_BUILD)/final.odb || cp $(LINK_RESULTS)/6_final.odb $(LINK_BUILD)/final.odb
	@echo "routed: $(LINK_BUILD)/final.def $(LINK_BUILD)/final.gds"

# TIMING OF THE ROUTED BLOCK
# Functional constraints with the final extraction: setup and hold at SS,
# hold at FF, each corner in a session of its own.
link_report = REPORT_DB=$(LINK_BUILD)/final.odb REPORT_SPEF=$(LINK_BUILD)/final.spef REPORT_SDC=$(LINK_FUNC_SDC) \
    PLATFORM_DIR=$(LINK_KIT) REPORT_LIBS='$(call link_corner_libs,$(1))' \
    $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(LINK_FLOW)/report_timing.tcl \
    > $(LINK_BUILD)/routed_timing_$(1).rpt 2>&1 || { tail $(LINK_BUILD)/routed_timing_$(1).rpt; exit 1; }

.PHONY: report-link
report-link: route-link
	@$(call link_report,SS)
	@$(call link_report,FF)
	@grep -H -E '^(tns|wns|worst slack)' $(LINK_BUILD)/routed_timing_SS.rpt $(LINK_BUILD)/routed_timing_FF.rpt
	@{ awk '$$1 == "worst" && $$3 == "max" {print "setup_wns_ps", $$4} \
	      $$1 == "tns" && $$2 == "max" {print "setup_tns_ps", $$3}' $(LINK_BUILD)/routed_timing_SS.rpt; \
	   awk '$$1 == "worst" && $$3 == "min" {print $$4}' $(LINK_BUILD)/routed_timing_SS.rpt $(LINK_BUILD)/routed_timing_FF.rpt \
	      | sort -g | head -1 | sed 's/^/hold_wns_ps /'; } > $(LINK_BUILD)/routed_slack.txt
	@cat $(LINK_BUILD)/routed_slack.txt

# ABSTRACT
# The LEF and one Liberty view a corner, each from a session of its own with
# only that corner loaded. The constraints are read without driving cells,
# which the model would otherwise count into every arc.
LINK_ABSTRACT_SOURCE ?= $(LINK_BUILD)/final.odb
LINK_ABSTRACT_SPEF ?= $(LINK_BUILD)/final.spef
link_abstract = ABSTRACT_DB=$(LINK_ABSTRACT_SOURCE) ABSTRACT_SPEF=$(LINK_ABSTRACT_SPEF) ABSTRACT_VIEW=$(1) ABSTRACT_OUT=$(2) \
    ABSTRACT_LIBS='$(3)' ABSTRACT_SDC=$(LINK_FUNC_SDC) SDC_IDEAL_DRIVERS=1 PLATFORM_DIR=$(LINK_KIT) \
    $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(LINK_FLOW)/abstract.tcl > $(2).log 2>&1 \
    || { tail $(2).log; exit 1; }

LINK_ABSTRACT := $(LINK_BUILD)/abstract

# The supply straps on M6 are written as segments one top M7 pitch long. The
# static IR analysis loads a block at the middle of each supply pin shape,
# and with whole straps it put each link's 0.29 A on the one M7 column over
# its centre. Segments spread the load as the partition's own grid does, and
# the metal stays the same.
#
# A strap that crosses a cut loses its via there, so each net is cut midway
# in the widest gap between its M7 straps over the six placements. The top's
# M7 straps stand at 2.0 um (VSS) and 7.4 um (VDD) plus multiples of 10.8 um,
# and the links at 5.184 um plus multiples of 182.016 um, which leaves every
# cut 1.44 um from the nearest strap of its net.
LINK_PIN_SEGMENT ?= 10.8
LINK_PIN_CUTS ?= VDD=0.776 VSS=6.176

# The views are made again only when the content of their inputs changed, so
# that the top's flow, which asks for them first, finds them as they were.
LINK_ABSTRACT_VIEWS := $(addprefix $(LINK_ABSTRACT)/,c2c_link.lef c2c_link_slow.lib c2c_link_typ.lib c2c_link_fast.lib)
LINK_ABSTRACT_INPUTS = $(LINK_ABSTRACT_SOURCE) $(LINK_ABSTRACT_SPEF) $(LINK_FLOW)/abstract.tcl $(LINK_FUNC_SDC) \
    $(LINK_ROOT)/scripts/power/pin_segments.py $(LINK_ROOT)/tools/tools.mk $(LINK_KIT).sha256

.PHONY: abstract-link
abstract-link: route-link
	@mkdir -p $(LINK_ABSTRACT) $(LINK_STAMPS)
	@key=$$( (echo '$(LINK_VT) $(LINK_PIN_SEGMENT) $(LINK_PIN_CUTS)'; cat $(LINK_ABSTRACT_INPUTS)) | sha256sum | cut -c1-16); \
	if ls $(LINK_ABSTRACT_VIEWS) > /dev/null 2>&1 && [ "$$(cat $(LINK_STAMPS)/abstract 2>/dev/null)" = "$$key" ]; then \
	    echo "abstract is up to date"; \
	else \
	    set -e; rm -f $(LINK_STAMPS)/abstract; \
	    $(call link_abstract,lef,$(LINK_ABSTRACT)/c2c_link.lef,); \
	    python3 $(LINK_ROOT)/scripts/power/pin_segments.py $(LINK_ABSTRACT)/c2c_link.lef --length $(LINK_PIN_SEGMENT) --cuts $(LINK_PIN_CUTS); \
	    $(call link_abstract,slow,$(LINK_ABSTRACT)/c2c_link_slow.lib,$(call link_corner_libs,SS)); \
	    $(call link_abstract,typ,$(LINK_ABSTRACT)/c2c_link_typ.lib,$(call link_corner_libs,TT)); \
	    $(call link_abstract,fast,$(LINK_ABSTRACT)/c2c_link_fast.lib,$(call link_corner_libs,FF)); \
	    echo $$key > $(LINK_STAMPS)/abstract; \
	fi
	@ls -l $(LINK_ABSTRACT_VIEWS)

# PICTURE
LINK_PICTURE := $(LINK_ROOT)/doc/images/c2c_link_routed.png
LINK_LEFS = $(LINK_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(patsubst %VT,%,$(LINK_VT)),$(LINK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LINK_KIT)/lef/fakeregfile_64x64.lef

.PHONY: picture-link
picture-link: route-link
	@mkdir -p $(dir $(LINK_PICTURE))
	PICTURE_LEFS='$(LINK_LEFS)' PICTURE_DEF=$(LINK_BUILD)/final.def PICTURE_PNG=$(LINK_BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOOL_THREADS) -no_splash -exit $(LINK_FLOW)/picture.tcl > $(LINK_BUILD)/picture.log 2>&1 \
	    || { tail $(LINK_BUILD)/picture.log; exit 1; }
	/usr/bin/python3 $(LINK_FLOW)/shrink_png.py $(LINK_BUILD)/routed_full.png $(LINK_PICTURE)
	@ls -l $(LINK_PICTURE)

# CLOCK TREE REPORT
# Latency, skew and slew at FF and SS, from the tree's database or, once
# routed, with the final extraction. The macros must lead the registers by
# 40 ps at FF (review finding R11).
LINK_CLOCK_DB ?= $(LINK_RESULTS)/4_cts.odb
LINK_CLOCK_SPEF ?=
LINK_MACRO_LEAD_PS ?= 40
link_clock_report = CLOCK_DB=$(LINK_CLOCK_DB) CLOCK_SPEF=$(LINK_CLOCK_SPEF) CLOCK_SDC=$(LINK_FUNC_SDC) \
    CLOCK_LIBS='$(call link_corner_libs,$(1))' CLOCK_RC=$(LINK_KIT)/setRC.tcl CLOCK_MACROS='fakeregfile_*' CLOCK_CORNER=$(1) \
    $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(LINK_ROOT)/scripts/clock_report.tcl > $(2) 2>&1 \
    || { tail $(2); exit 1; }

.PHONY: clock-link
clock-link:
	@$(call link_clock_report,FF,$(LINK_BUILD)/clock_ff.txt)
	@$(call link_clock_report,SS,$(LINK_BUILD)/clock_ss.txt)
	@grep -h -E "^(corner|clock|clk_|macro)" $(LINK_BUILD)/clock_ff.txt $(LINK_BUILD)/clock_ss.txt
	@awk '$$1 == "macro_early_ps" && $$2 == "clk_core" {found = 1; lead = $$3} \
	    END {if (!found) {print "clock-link: no macro lead in the report"; exit 1} \
	         if (lead < $(LINK_MACRO_LEAD_PS)) {print "clock-link: macros lead by " lead " ps at FF, under $(LINK_MACRO_LEAD_PS)"; exit 1} \
	         print "clock-link: macros lead by " lead " ps at FF"}' $(LINK_BUILD)/clock_ff.txt
