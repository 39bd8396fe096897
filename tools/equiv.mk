# LOCATIONS
EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_BUILD := $(EQUIV_ROOT)/build/equiv
EQUIV_JOB := $(EQUIV_ROOT)/tools/equiv/job.yaml
EQUIV_NETLIST_SCRIPT := $(EQUIV_ROOT)/flow/common/write_netlist.tcl
EQUIV_WALL_S ?= 300
EQUIV_SCAN_OUTPUT ?= scan_out

# The top's clock tree copies clock gates, which the compared copy of its
# netlist merges again (see the netlist script). Every ICG of the kit has the
# same function, and every BUF and HB cell passes its input A unchanged.
EQUIV_CLOCK_GATES ?= ICGx*
EQUIV_BUFFERS ?= BUFx* HB*

# NETLISTS
# The last netlist of each level: the routed database by default, or any
# database or structural netlist given here.
EQUIV_LINK_SOURCE ?= $(LINK_BUILD)/final.odb
EQUIV_TOP_SOURCE ?= $(GATEWAY_BUILD)/final.odb

# CHECK
# $(call equiv_check,NAME,TOP,SOURCE,LEFS,LIBRARIES,RTL,REFERENCE_OPTIONS,STAGES,CLOCK_GATES)
# The checker refuses paths through a symbolic link (build/ is one) and
# inputs in its own folder, so it runs in the real folder with its inputs in
# in/. Only exit 0 passes, because a real fault can also end without answer.
# The top's synthesis stages hold the partition as an undefined module and
# would not be read, so the box declarations of the reference are appended
# to every stage.
define equiv_check
	@set -e; mkdir -p $(EQUIV_BUILD)/$(1); work=$$(readlink -f $(EQUIV_BUILD)/$(1)); \
	rm -rf $$work/in; mkdir -p $$work/in; \
	[ -f $(3) ] || { echo "$(1): no netlist $(3)"; exit 1; }; \
	[ -d $(8) ] || { echo "$(1): no synthesis stages in $(8)"; exit 1; }; \
	start=$$(date +%s); \
	NETLIST_SOURCE=$$(readlink -e $(3)) NETLIST_LEFS='$(4)' NETLIST_TOP=$(2) \
	NETLIST_VERILOG=$$work/netlist.v NETLIST_FUNCTIONAL=$$work/in/netlist.v NETLIST_REMOVE_PORTS='$(EQUIV_SCAN_OUTPUT)*' \
	$(if $(9),NETLIST_CLOCK_GATES='$(9)' NETLIST_BUFFERS='$(EQUIV_BUFFERS)') \
	    $(OPENROAD_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(EQUIV_NETLIST_SCRIPT) > $$work/netlist.log 2>&1 \
	    || { tail $$work/netlist.log; exit 1; }; \
	libraries=""; liberty=""; \
	for file in $(5); do \
	    real=$$(readlink -e $$file) || { echo "$(1): no library $$file"; exit 1; }; \
	    libraries="$$libraries --lib $$real"; liberty="$$liberty$${liberty:+, }'$$real'"; \
	done; \
	$(SYNTH_EXE) ref --top $(2) $$libraries $(7) --remove-port $(EQUIV_SCAN_OUTPUT) --threads $(TOOL_THREADS) \
	    --findings $$work/in/reference.findings -o $$work/in/reference.v $(6) > $$work/reference.log 2>&1 \
	    || { tail $$work/reference.log; exit 1; }; \
	mkdir $$work/in/stages; \
	for stage in $(8)/*; do \
	    case $$stage in \
	        *.v) cat $$stage $$work/in/reference.v.boxes > $$work/in/stages/$${stage##*/} ;; \
	        *) cp $$stage $$work/in/stages/ ;; \
	    esac; \
	done; \
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$$liberty|" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(EQUIV_JOB) > $$work/job.yaml; \
	cd $$work && rm -f report.json eqcheck.log; status=0; \
	timeout $$(( $(EQUIV_WALL_S) + 60 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $(3)"; \
	[ $$status = 0 ]
endef

# TARGETS
.PHONY: equiv equiv-link equiv-top
equiv: equiv-link equiv-top

equiv-link:
	$(call equiv_check,c2c_link,c2c_link,$(EQUIV_LINK_SOURCE),$(LINK_LEFS),$(call link_corner_libs,SS),$(LINK_RTL),$(addprefix -G ,$(LINK_PARAMETERS)),$(LINK_BUILD)/synth_stages)

equiv-top:
	$(call equiv_check,c2c_gateway,c2c_gateway,$(EQUIV_TOP_SOURCE),$(GATEWAY_KIT)/lef/asap7_tech_1x_201209.lef $(GATEWAY_CELL_LEFS) $(LINK_ABSTRACT_DIR)/c2c_link.lef,$(GATEWAY_CELL_LIBS),$(GATEWAY_SOURCES) $(EQUIV_ROOT)/rtl/c2c_link.v,--blackbox c2c_link,$(GATEWAY_BUILD)/synth/stages,$(EQUIV_CLOCK_GATES))
