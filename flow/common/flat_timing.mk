FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLAT_ROOT)/tools/flat_timing.mk

# LOCATIONS
FLAT_BUILD := $(FLAT_ROOT)/build/flat_timing
FLAT_SCRIPTS := $(FLAT_ROOT)/scripts/flat_timing
FLAT_KIT := $(FLAT_ROOT)/build/kit/asap7
FLAT_PARTITIONS := u_link0 u_link1 u_link2 u_link3 u_link4 u_link5
FLAT_SIGNOFF_TOP ?= $(FLAT_ROOT)/build/signoff/c2c_gateway/report.json
FLAT_SIGNOFF_LINK ?= $(FLAT_ROOT)/build/signoff/c2c_link/report.json

# LIBRARIES
# Both levels' flows use LVT and SLVT. The SRAM
# macro has a typical view only, which serves every corner.
FLAT_VT ?= LVT SLVT
FLAT_TYPICAL_CELLS ?= fakeregfile_64x64
flat_libraries = $(foreach vt,$(FLAT_VT),$(sort $(filter-out %FAKE.lib, \
    $(wildcard $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))) \
    $(FLAT_KIT)/lib/NLDM/fakeregfile_64x64.lib

# NETLISTS AND PARASITICS
# FLAT_FROM picks the layouts: the flows' routed results (flow), those of the
# last whole sign-off of each level (signoff), which hold one extraction a
# corner, or the placed databases with placement estimates (placed). Every
# path below can also be given on its own. A SPEF path may name $(corner).
FLAT_FROM ?= flow
FLAT_PLACED := $(FLAT_BUILD)/placed
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_ROOT)/build/signoff/c2c_gateway/layout/final.v
FLAT_LINK_NETLIST ?= $(FLAT_ROOT)/build/signoff/c2c_link/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_ROOT)/build/signoff/c2c_gateway/parasitics/$(corner).spef
FLAT_LINK_SPEF ?= $(FLAT_ROOT)/build/signoff/c2c_link/parasitics/$(corner).spef
else ifeq ($(FLAT_FROM),placed)
FLAT_TOP_NETLIST ?= $(FLAT_PLACED)/c2c_gateway.v
FLAT_LINK_NETLIST ?= $(FLAT_PLACED)/c2c_link.v
FLAT_TOP_SPEF ?= $(FLAT_PLACED)/c2c_gateway.spef
FLAT_LINK_SPEF ?= $(FLAT_PLACED)/c2c_link.spef
FLAT_CLOCKS ?= ideal
FLAT_PARASITICS ?= placement estimate
FLAT_INPUTS := $(FLAT_PLACED)/c2c_gateway.v $(FLAT_PLACED)/c2c_link.v
else
FLAT_TOP_NETLIST ?= $(FLAT_ROOT)/build/c2c_gateway/final.v
FLAT_LINK_NETLIST ?= $(FLAT_ROOT)/build/c2c_link/final.v
FLAT_TOP_SPEF ?= $(FLAT_ROOT)/build/c2c_gateway/final.spef
FLAT_LINK_SPEF ?= $(FLAT_ROOT)/build/c2c_link/final.spef
endif
FLAT_CLOCKS ?= propagated

# Only the flows' routed results are held to signoff/pending; the other
# sources are for looking.
ifeq ($(FLAT_FROM),flow)
FLAT_GATE ?= --pending $(FLAT_ROOT)/signoff/pending --level c2c_gateway
endif
FLAT_PARASITICS ?= extracted

# PLACED VIEWS
# Netlist and estimate come from one session on each database.
flat_placed_view = NETLIST_SOURCE=$(2) NETLIST_VERILOG=$(FLAT_PLACED)/$(1).v \
    FLAT_NETLIST_SCRIPT=$(FLAT_ROOT)/flow/common/write_netlist.tcl FLAT_LIBRARIES='$(3)' \
    FLAT_WIRE_RC=$(4) FLAT_SPEF=$(FLAT_PLACED)/$(1).spef PLATFORM_DIR=$(FLAT_KIT) \
    $(FLAT_ROUTER) $(FLAT_SCRIPTS)/placed_parasitics.tcl > $(FLAT_PLACED)/$(1).log 2>&1 \
    || { tail -20 $(FLAT_PLACED)/$(1).log; exit 1; }

$(FLAT_PLACED)/c2c_link.v $(FLAT_PLACED)/c2c_link.spef &: $(FLAT_ROOT)/build/c2c_link/placed.odb
	@mkdir -p $(FLAT_PLACED)
	@$(call flat_placed_view,c2c_link,$<,$(call flat_libraries,SS),$(FLAT_KIT)/setRC.tcl)

$(FLAT_PLACED)/c2c_gateway.v $(FLAT_PLACED)/c2c_gateway.spef &: $(FLAT_ROOT)/build/c2c_gateway/placed.odb
	@mkdir -p $(FLAT_PLACED)
	@$(call flat_placed_view,c2c_gateway,$<,$(call flat_libraries,SS) \
	    $(FLAT_ROOT)/build/c2c_link/abstract/c2c_link_slow.lib,$(FLAT_ROOT)/flow/c2c_gateway/parasitics.tcl)

# RUNS
# One timer session for each mode and corner. Setup is judged at the slow
# corner, hold at both.
FLAT_RUNS ?= func-SS func-FF scan-SS scan-FF
FLAT_PATHS ?= 10
FLAT_PATH_SEARCH ?= 100
flat_checks_SS := setup hold
flat_checks_FF := hold

.PHONY: flat-timing $(FLAT_RUNS:%=flat-timing-run-%)
flat-timing-run-% flat-plan-run-%: mode = $(word 1,$(subst -, ,$*))
flat-timing-run-% flat-plan-run-%: corner = $(word 2,$(subst -, ,$*))
# One session: run folder, script to run after the checks.
flat_run = run=$(1); rm -rf $$run; mkdir -p $$run; \
	for file in $(FLAT_TOP_NETLIST) $(FLAT_LINK_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LINK_SPEF); do \
	    [ -f $$file ] || { echo "flat timing $*: no file $$file"; exit 1; }; \
	done; \
	FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_CHECKS='$(flat_checks_$(corner))' FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_LIBRARIES='$(call flat_libraries,$(corner))' FLAT_TYPICAL_CELLS='$(FLAT_TYPICAL_CELLS)' \
	FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_LINK_NETLIST)' FLAT_TOP=c2c_gateway FLAT_PARTITIONS='$(FLAT_PARTITIONS)' \
	FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_PARTITION_SPEF='$(FLAT_LINK_SPEF)' \
	FLAT_SDC=$(FLAT_ROOT)/constraints/c2c_gateway_$(mode).sdc FLAT_PATHS=$(FLAT_PATH_SEARCH) \
	FLAT_REPORT=$$run/report.txt FLAT_PATH_REPORT=$$run/paths.rpt FLAT_AFTER='$(2)' FLAT_PLAN_OUT=$$run/plan.tsv \
	    $(FLAT_TIMER) $(FLAT_SCRIPTS)/flat_timing.tcl > $$run/timer.log 2>&1 \
	    || { tail -20 $$run/timer.log; echo "flat timing $*: the timer failed"; exit 1; }

$(FLAT_RUNS:%=flat-timing-run-%): flat-timing-run-%: $(FLAT_INPUTS)
	@$(call flat_run,$(FLAT_BUILD)/$*,)

# SUMMARY
flat-timing: $(FLAT_RUNS:%=flat-timing-run-%)
	python3 $(FLAT_SCRIPTS)/summarize.py --parasitics '$(FLAT_PARASITICS)' --clocks $(FLAT_CLOCKS) \
	    --partitions $(FLAT_PARTITIONS) --paths $(FLAT_PATHS) --accept $(FLAT_ACCEPTED_WARNINGS) \
	    --signoff c2c_gateway=$(FLAT_SIGNOFF_TOP) --signoff c2c_link=$(FLAT_SIGNOFF_LINK) \
	    $(FLAT_GATE) \
	    --summary $(FLAT_BUILD)/summary.txt $(addprefix $(FLAT_BUILD)/,$(FLAT_RUNS))

# SKEW PLAN
# The top's routed skew step clocks later the leaves that flat timing asks
# for (flow/c2c_gateway/route_skew.tcl, section Flat timing's plan). The
# plan is made from flat timing of a layout routed without it:
#   make route-top GATEWAY_SKEW_PLAN= && make flat-skew-plan
# and written over flow/c2c_gateway/flat_skew.tsv, which is committed.
FLAT_SKEW_TARGET ?= 3
FLAT_SKEW_PLAN ?= $(FLAT_ROOT)/flow/c2c_gateway/flat_skew.tsv
FLAT_PLAN_RUNS := func-SS func-FF scan-FF
.PHONY: flat-skew-plan $(FLAT_PLAN_RUNS:%=flat-plan-run-%)
$(FLAT_PLAN_RUNS:%=flat-plan-run-%): flat-plan-run-%: $(FLAT_INPUTS)
	@$(call flat_run,$(FLAT_BUILD)/plan-$*,$(FLAT_SCRIPTS)/skew_plan.tcl)

flat-skew-plan: $(FLAT_PLAN_RUNS:%=flat-plan-run-%)
	python3 $(FLAT_SCRIPTS)/skew_plan.py --target $(FLAT_SKEW_TARGET) --setup $(FLAT_BUILD)/plan-func-SS/plan.tsv \
	    --hold $(FLAT_BUILD)/plan-func-FF/plan.tsv --hold $(FLAT_BUILD)/plan-scan-FF/plan.tsv \
	    --netlist $(FLAT_TOP_NETLIST) --out $(FLAT_SKEW_PLAN)
