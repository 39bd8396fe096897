# Garut-C2C build: RTL checks, both flows, sign-off and hand-off views.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
SIGNOFF ?= signoff

include tools/tools.mk
include flow/c2c_link/c2c_link.mk
include flow/c2c_gateway/c2c_gateway.mk
include model/model.mk
include tools/equiv.mk
include flow/common/scan_shift.mk

# PROJECT CHECKS AND CI
.PHONY: slack-link slack-top mesh-top legal-top
.PHONY: all ci bench bench-link bench-top mutants-link mutants-top early early-link early-top \
        check check-link check-top check-withdrawn signoff signoff-link signoff-top model

all: route-top abstract-top

include flow/common/coverage.mk
include flow/common/flat_timing.mk

# SIGN-OFF GROUPS FOR CI
bench: bench-link bench-top

bench-link:
	$(SIGNOFF) run signoff/c2c_link.toml --only lock,design,bench --out $(BUILD)/signoff/bench_link

bench-top:
	$(SIGNOFF) run signoff/c2c_gateway.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

mutants-link:
	$(SIGNOFF) run signoff/c2c_link.toml --only mutants --out $(BUILD)/signoff/mutants_link

mutants-top:
	$(SIGNOFF) run signoff/c2c_gateway.toml --only mutants --out $(BUILD)/signoff/mutants_top

early: early-link early-top

# The early runs read the placed DEF that place-link or place-top wrote, and
# make nothing themselves, because CI runs them beside the later steps, whose
# stage stamps they would otherwise rewrite.
early-link:
	@test -f build/c2c_link/placed.def || { echo "early-link: no build/c2c_link/placed.def (make place-link)"; exit 1; }
	$(SIGNOFF) run signoff/c2c_link.toml --early build/c2c_link/placed.def --out $(BUILD)/signoff/early_link

early-top:
	@test -f build/c2c_gateway/placed.def || { echo "early-top: no build/c2c_gateway/placed.def (make place-top)"; exit 1; }
	$(SIGNOFF) run signoff/c2c_gateway.toml --early build/c2c_gateway/placed.def --out $(BUILD)/signoff/early_top

# PROJECT CHECKS
check: check-link check-top check-withdrawn

# Four-state run of both levels: no control output unknown after reset
# (review finding R8).
.PHONY: xcheck
xcheck:
	tools/xcheck.sh link gateway

# One partition looped back to itself at each accepted HDR_DEPTH: one full DAT
# beat a cycle after the warm-up, delivered in order and unchanged.
.PHONY: dat-rate
dat-rate:
	tools/dat_rate.sh

check-withdrawn:
	scripts/check_withdrawn.sh

KIT_LEF := $(BUILD)/kit/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF)/fakeregfile_64x64.lef
CHECK_STAGE ?= final
check_floorplan = CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/$(CHECK_STAGE).def CHECK_LEFS='$(2)' \
    CHECK_CONFIG=$(ROOT)/flow/$(1)/config.mk CHECK_PENDING=$(ROOT)/signoff/pending \
    openroad -exit -no_splash -no_init $(ROOT)/scripts/check_floorplan.tcl

check-link:
	$(call check_floorplan,c2c_link,$(CELL_LEFS))

check-top:
	$(call check_floorplan,c2c_gateway,$(CELL_LEFS) $(BUILD)/c2c_link/abstract/c2c_link.lef)

# Placement legality of the routed top, by the router's own placement check.
# It stands in for sign-off's placement check, which stops on the top's rows:
# the band of rows under the links is cut, and the rows then leave a gap in y.
legal-top: route-top
	CHECK_DB=$(BUILD)/c2c_gateway/orfs/results/asap7/c2c_gateway/base/6_final.odb \
	    $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(ROOT)/scripts/check_legal.tcl

slack-link: report-link
	scripts/check_slack.sh c2c_link build/c2c_link/routed_slack.txt

# The top's route report: setup at the slow corner, hold over every scene.
slack-top: route-top
	awk '$$1 == "slack" && $$2 == "slow" {print "setup_wns_ps", $$5; print "setup_tns_ps", $$7} \
	    $$1 == "slack" && $$10 < hold {hold = $$10} END {print "hold_wns_ps", hold}' hold=1e9 \
	    build/c2c_gateway/route_report.txt > build/c2c_gateway/routed_slack.txt
	scripts/check_slack.sh c2c_gateway build/c2c_gateway/routed_slack.txt

# The top's outputs at SS against a register on the mesh side, from the route
# report. A failing output stands only where signoff/pending names it.
mesh-top: route-top
	python3 scripts/check_mesh_budgets.py c2c_gateway build/c2c_gateway/route_report.txt --pending signoff/pending

# Static IR drop of the top's grid from M6 up, with each link's current spread
# over its supply pins and each pin solved on its own. The grid is held to the
# top's 2.0% and the worst link pin plus the partition's own worst drop (0.81%
# in its whole sign-off run on the layout of commit dc242cb) to 3.0%. Sign-off
# reports one voltage for all pins of a link, and this check gives the drop at
# the far pins. Exit 1 is a miss, which counts as open while signoff/pending
# lists c2c_gateway:ir.
IR_BLOCK_DROP_PCT ?= 0.81
.PHONY: ir-top
ir-top: route-top
	@python3 scripts/power/ir_grid.py --def build/c2c_gateway/final.def --lef build/c2c_link/abstract/c2c_link.lef \
	    --config signoff/c2c_gateway.toml --platform build/kit/asap7 --block-drop-pct $(IR_BLOCK_DROP_PCT) \
	    --report build/c2c_gateway/ir_grid.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^c2c_gateway:ir[[:space:]]" signoff/pending; then \
	    echo "OPEN c2c_gateway: static IR drop over its limit (listed in signoff/pending)"; exit 0; fi; \
	exit $$status

# WHOLE SIGN-OFF, ONE LEVEL AT A TIME
# Each level's run first builds what it judges: the partition's synthesized
# netlist, routed DEF and GDS, and for the top its own and the partition's
# views. The top's levels check reads the partition's run in
# build/signoff/c2c_link, so the partition is signed off first, and the top
# is run even when the partition fails. make signoff-top alone runs the
# partition first when build/signoff holds no run of it. SIGNOFF_FLAGS
# passes options such as -j or --record to both runs.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-link || status=1; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_LINK_RUN=done || status=1; \
	exit $$status

signoff-link: route-link
	$(SIGNOFF) run signoff/c2c_link.toml $(SIGNOFF_FLAGS)

signoff-top: route-top abstract-link
	@[ "$(SIGNOFF_LINK_RUN)" = done ] || test -f $(BUILD)/signoff/c2c_link/report.json \
	    || $(MAKE) --no-print-directory signoff-link || true
	$(SIGNOFF) run signoff/c2c_gateway.toml $(SIGNOFF_FLAGS)

# CONTINUOUS INTEGRATION
CI_STEPS ?= kit bench-link bench-top xcheck dat-rate coverage-link coverage-top mutants-link mutants-top \
    route-link place-link early-link:background slack-link clock-link check-link equiv-link abstract-link \
    route-top place-top early-top:background abstract-top slack-top mesh-top check-top legal-top ir-top equiv-top scan-shift flat-timing check-withdrawn
ci:
	scripts/ci.sh $(CI_STEPS)
