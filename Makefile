# ============================================================================
# Makefile : synthesis and layout of the bank and the top
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
RTL         := $(wildcard rtl/*.sv)
BANK_RTL    := $(addprefix rtl/,btb_pkg.sv btb_bank.sv btb_bank_lookup.sv btb_bank_pick.sv btb_bank_select.sv \
                 btb_clock_gate.sv btb_plru.sv btb_ring_core.sv btb_ring_node.sv btb_sram.sv btb_sync.sv \
                 btb_update_engine.sv)
# Libraries of the stages, without the report and picture scripts
FLOW_LIB    := $(filter-out flow/lib/report.tcl flow/lib/picture.tcl flow/lib/congestion.tcl,$(wildcard flow/lib/*.tcl))
SIGNOFF_MODE ?= func

YOSYS       := yosys
OPENROAD    := openroad -no_splash -threads 4 -exit

# Detailed routing takes most of each level's run, so it gets eight
ROUTER      := env FLOW_THREADS=8 openroad -no_splash -threads 8 -exit

# Bank size override, as WAYS=6 (6 to 8), else the RTL default
BANK_PARAMS ?=

# The bank that the top places: the changed bank, or btb_bank for a top on
# the frozen one. The top's sign-off configuration follows it.
TOP_BANK    ?= btb_bank_eco
TOP_SIGNOFF := $(if $(filter btb_bank_eco,$(TOP_BANK)),btb_top_eco,btb_top)

BUILD_ROOT  := $(BUILD)
export FLOW_HOME SIGNOFF_MODE BUILD_ROOT TOP_BANK

.PHONY: FORCE ci ci-bank-function ci-top-function ci-layout all bank bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
        top top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-repair top-eco top-hold top-final \
        report check ci clean-bank clean-top

all: bank top

# ============================================================================
# Stage runner
# ============================================================================

# Log to build/LEVEL/logs, keep the wall time, show the tail on failure
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "== $(@D) $(basename $(@F))"
	@start=$$(date +%s); \
	if ! $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1; then \
	  tail -20 $(@D)/logs/$(basename $(@F)).log; rm -f $@; exit 1; fi; \
	echo "$(basename $(@F)) $$(( $$(date +%s) - start )) s" | tee $(@D)/logs/$(basename $(@F)).time
endef

# ============================================================================
# Bank
# ============================================================================

bank:           bank-place
bank-synth:     $(BUILD)/btb_bank/1_synth.v
bank-floorplan: $(BUILD)/btb_bank/2_floorplan.odb
bank-pdn:       $(BUILD)/btb_bank/3_pdn.odb
bank-place:     $(BUILD)/btb_bank/4_place.odb
bank-abstract:  $(BUILD)/btb_bank/btb_bank.lef

# Parameters kept in a file, so a new value reruns synthesis
$(BUILD)/btb_bank/synth_params.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(BANK_PARAMS)" | cmp -s - $@ || echo "$(BANK_PARAMS)" > $@

$(BUILD)/btb_bank/1_synth.v: $(BANK_RTL) flow/synth.tcl flow/lib/platform.tcl $(BUILD)/btb_bank/synth_params.txt
	$(call run_stage,env DESIGN=btb_bank RTL_DIR=rtl OUT_DIR=$(@D) CLOCK_PERIOD_PS=1111 \
	  SYNTH_PARAMS="$(BANK_PARAMS)" $(YOSYS) -c flow/synth.tcl)

# Back end: scan chains and clock tree, global and detailed route, timing
# repair on the routed bank, final database, GDS and the views of the bank
.PHONY: bank-cts bank-grt bank-route bank-repair bank-final bank-gds bank-views

bank-cts:       $(BUILD)/btb_bank/5_1_cts.odb
bank-grt:       $(BUILD)/btb_bank/5_2_grt.odb
bank-route:     $(BUILD)/btb_bank/5_3_route.odb
bank-repair:    $(BUILD)/btb_bank/5_4_repair.odb
bank-final:     $(BUILD)/btb_bank/6_final.odb
bank-gds:       $(BUILD)/btb_bank/6_final.gds
bank-views:     $(BUILD)/btb_bank/btb_bank_slow.lib $(BUILD)/btb_bank/btb_bank_fast.lib \
                $(BUILD)/btb_bank/btb_bank_typical.lib

BANK_FLOW := flow/btb_bank/setup.tcl $(FLOW_LIB) constraints/btb_bank.sdc

$(BUILD)/btb_bank/5_1_cts.odb: $(BUILD)/btb_bank/4_place.odb flow/btb_bank/cts.tcl flow/btb_bank/late_clock.tcl $(BANK_FLOW)
	$(call run_stage,$(OPENROAD) flow/btb_bank/cts.tcl)

$(BUILD)/btb_bank/5_2_grt.odb: $(BUILD)/btb_bank/5_1_cts.odb flow/btb_bank/grt.tcl $(BANK_FLOW)
	$(call run_stage,$(OPENROAD) flow/btb_bank/grt.tcl)

$(BUILD)/btb_bank/5_3_route.odb: $(BUILD)/btb_bank/5_2_grt.odb flow/btb_bank/route.tcl $(BANK_FLOW)
	$(call run_stage,$(ROUTER) flow/btb_bank/route.tcl)

$(BUILD)/btb_bank/5_4_repair.odb: $(BUILD)/btb_bank/5_3_route.odb flow/btb_bank/repair.tcl $(BANK_FLOW)
	$(call run_stage,$(ROUTER) flow/btb_bank/repair.tcl)

$(BUILD)/btb_bank/6_final.odb: $(BUILD)/btb_bank/5_4_repair.odb flow/btb_bank/final.tcl $(BANK_FLOW)
	$(call run_stage,$(OPENROAD) flow/btb_bank/final.tcl)

# Cells from the kit's GDS, the SRAM stays an empty cell (no GDS in the kit)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
BANK_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/btb_bank/6_final.gds $(BUILD)/btb_bank_eco/6_final.gds: %/6_final.gds: %/6_final.odb
	@echo "== $(@D) 6_final.gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(BANK_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=btb_bank -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(BANK_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	  -rd out_file=$(@D)/6_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/6_final_gds.log 2>&1 || { tail -20 $(@D)/logs/6_final_gds.log; exit 1; }
	@mv $(@D)/6_final.tmp.gds $@

# Views of the routed bank, one session a corner in func mode. The top
# reads btb_bank.lef and btb_bank.lib, so they are written aside and moved.
$(BUILD)/btb_bank/btb_bank_slow.lib $(BUILD)/btb_bank/btb_bank_fast.lib $(BUILD)/btb_bank/btb_bank_typical.lib: \
    $(BUILD)/btb_bank/btb_bank_%.lib: \
    $(BUILD)/btb_bank/6_final.odb flow/btb_bank/views.tcl $(BANK_FLOW)
	$(call run_stage,env VIEW_CORNER=$* VIEW_SUFFIX=.new SIGNOFF_MODE=func $(OPENROAD) flow/btb_bank/views.tcl)
	@mv $@.new $@
	@if [ $* = slow ]; then mv $(@D)/btb_bank.lef.new $(@D)/btb_bank.lef; \
	  cp $@ $(@D)/btb_bank.lib.new; mv $(@D)/btb_bank.lib.new $(@D)/btb_bank.lib; fi

# ============================================================================
# Late change
# ============================================================================

# rtl/ and tb/ stay frozen. The change is made on a copy under $(ECO_SRC),
# with eco/rtl.patch and, once it exists, eco/tb.patch. A patch that needs
# fuzz or an offset fails like one that is rejected, since either means the
# frozen sources moved under it.
.PHONY: eco-src bank-eco-synth bank-eco

ECO_SRC   := $(BUILD)/eco/src
ECO_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

define eco_apply
	@echo "== $(ECO_SRC) $(1)"
	@out=$$($(ECO_PATCH) -d $(ECO_SRC) < $(1) 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -ne 0 ] || echo "$$out" | grep -qi "offset\|fuzz\|reject\|fail"; then \
	  echo "eco-src: $(1) does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; fi
endef

# A routed bank older than rtl/ takes the revision it was built from, as
# ECO_RTL_REV=bb8d4b2^ for a bank routed before F7
ECO_RTL_REV ?=

eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	$(if $(ECO_RTL_REV),@git archive $(ECO_RTL_REV) rtl tb | tar -x -C $(ECO_SRC),@cp -r rtl tb $(ECO_SRC))
	$(call eco_apply,eco/rtl.patch)
	$(if $(wildcard eco/tb.patch),$(call eco_apply,eco/tb.patch))

# The changed bank through the same synthesis, and the change made on the
# frozen routed bank in btb_bank_eco
bank-eco-synth: $(BUILD)/btb_bank_eco/1_synth.v
bank-eco:       $(BUILD)/btb_bank_eco/6_final.gds

$(BUILD)/btb_bank_eco/rtl_rev.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_RTL_REV)" | cmp -s - $@ || echo "$(ECO_RTL_REV)" > $@

$(BUILD)/btb_bank_eco/1_synth.v: $(BANK_RTL) eco/rtl.patch $(wildcard eco/tb.patch) flow/synth.tcl \
    flow/lib/platform.tcl $(BUILD)/btb_bank/synth_params.txt $(BUILD)/btb_bank_eco/rtl_rev.txt
	@$(MAKE) --no-print-directory eco-src ECO_RTL_REV="$(ECO_RTL_REV)"
	$(call run_stage,env DESIGN=btb_bank RTL_DIR=$(ECO_SRC)/rtl OUT_DIR=$(@D) CLOCK_PERIOD_PS=1111 \
	  SYNTH_PARAMS="$(BANK_PARAMS)" $(YOSYS) -c flow/synth.tcl)

# The routed bank is the frozen start. It is no prerequisite, because a
# bank script newer than it would rebuild the bank under the change.
$(BUILD)/btb_bank_eco/6_final.odb: $(BUILD)/btb_bank_eco/1_synth.v flow/btb_bank/eco.tcl flow/btb_bank/eco_patch.py $(BANK_FLOW)
	@test -f $(BUILD)/btb_bank/6_final.odb || { echo "bank-eco: no frozen bank $(BUILD)/btb_bank/6_final.odb"; exit 1; }
	$(call run_stage,$(ROUTER) flow/btb_bank/eco.tcl)

# ============================================================================
# Top
# ============================================================================

top:           top-place
top-synth:     $(BUILD)/btb_top/1_synth.v
top-floorplan: $(BUILD)/btb_top/2_floorplan.odb
top-pdn:       $(BUILD)/btb_top/3_pdn.odb
top-place:     $(BUILD)/btb_top/4_place.odb
top-cts:       $(BUILD)/btb_top/5_cts.odb
top-groute:    $(BUILD)/btb_top/5_1_groute.odb
top-route:     $(BUILD)/btb_top/5_2_route.odb
top-repair:    $(BUILD)/btb_top/5_3_repair.odb
top-eco:       $(BUILD)/btb_top/5_4_eco.odb
top-hold:      $(BUILD)/btb_top/5_5_hold.odb
top-final:     $(BUILD)/btb_top/6_final.gds

# The bank is hardened apart and stays a black box here
$(BUILD)/btb_top/1_synth.v: $(RTL) flow/synth.tcl flow/lib/platform.tcl
	$(call run_stage,env DESIGN=btb_top RTL_DIR=rtl OUT_DIR=$(@D) CLOCK_PERIOD_PS=1111 \
	  SYNTH_BLACKBOX=btb_bank $(YOSYS) -c flow/synth.tcl)

# The top places the bank from its abstract
$(BUILD)/btb_top/2_floorplan.odb: $(BUILD)/$(TOP_BANK)/$(TOP_BANK).lef

# After placement, both corners with the bank's timing views
TOP_DEPS := flow/btb_top/setup.tcl $(FLOW_LIB) constraints/btb_top.sdc \
            $(wildcard $(BUILD)/$(TOP_BANK)/$(TOP_BANK)*.lib)

$(BUILD)/btb_top/5_cts.odb: $(BUILD)/btb_top/4_place.odb flow/btb_top/cts.tcl $(TOP_DEPS)
	$(call run_stage,$(OPENROAD) flow/btb_top/cts.tcl)

$(BUILD)/btb_top/5_1_groute.odb: $(BUILD)/btb_top/5_cts.odb flow/btb_top/groute.tcl $(TOP_DEPS)
	$(call run_stage,$(OPENROAD) flow/btb_top/groute.tcl)

$(BUILD)/btb_top/5_2_route.odb: $(BUILD)/btb_top/5_1_groute.odb flow/btb_top/route.tcl $(TOP_DEPS)
	$(call run_stage,$(ROUTER) flow/btb_top/route.tcl)

$(BUILD)/btb_top/5_3_repair.odb: $(BUILD)/btb_top/5_2_route.odb flow/btb_top/repair.tcl $(TOP_DEPS)
	$(call run_stage,$(ROUTER) flow/btb_top/repair.tcl)

# Slew and clock leaves changed on the routed top
$(BUILD)/btb_top/5_4_eco.odb: $(BUILD)/btb_top/5_3_repair.odb flow/btb_top/eco.tcl $(TOP_DEPS)
	$(call run_stage,$(ROUTER) flow/btb_top/eco.tcl)

# Hold again on the changed clocks, in a session of its own
$(BUILD)/btb_top/5_5_hold.odb: $(BUILD)/btb_top/5_4_eco.odb flow/btb_top/hold.tcl $(TOP_DEPS)
	$(call run_stage,$(ROUTER) flow/btb_top/hold.tcl)

$(BUILD)/btb_top/6_final.odb: $(BUILD)/btb_top/5_5_hold.odb flow/btb_top/finish.tcl $(TOP_DEPS)
	$(call run_stage,$(OPENROAD) flow/btb_top/finish.tcl)

# Stream from the DEF, with the cells' and the bank's layouts. The kit has
# no layout of the SRAM, so only its cells may stay empty.
ASAP7       := $(FLOW_HOME)/platforms/asap7
VT_NAMES    := L R SL
TOP_LEFS    := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(VT_NAMES),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7)/lef/fakeram_256x128.lef $(BUILD)/$(TOP_BANK)/$(TOP_BANK).lef
TOP_LAYOUTS := $(foreach vt,$(VT_NAMES),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
               $(BUILD)/$(TOP_BANK)/6_final.gds
GDS_EMPTY   ?= fakeram.*

$(BUILD)/btb_top/6_final.gds: $(BUILD)/btb_top/6_final.odb $(BUILD)/$(TOP_BANK)/6_final.gds flow/btb_top/gds.py
	@echo "== $(@D) 6_gds"
	@klayout -b -r flow/btb_top/gds.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd def_file=$(@D)/6_final.def -rd top=btb_top -rd layouts="$(TOP_LAYOUTS)" \
	  -rd empty="$(GDS_EMPTY)" -rd macros=btb_bank -rd out=$@ > $(@D)/logs/6_gds.log 2>&1 || { tail -20 $(@D)/logs/6_gds.log; rm -f $@; exit 1; }

# ============================================================================
# Layout stages, alike at both levels
# ============================================================================

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_LIB) constraints/%.sdc
	$(call run_stage,$(OPENROAD) flow/$*/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/%/pdn.tcl flow/%/setup.tcl $(FLOW_LIB)
	$(call run_stage,$(OPENROAD) flow/$*/pdn.tcl)

$(BUILD)/%/4_place.odb: $(BUILD)/%/3_pdn.odb flow/%/place.tcl flow/%/setup.tcl $(FLOW_LIB) constraints/%.sdc
	$(call run_stage,$(OPENROAD) flow/$*/place.tcl)

$(BUILD)/btb_bank/btb_bank.lef: $(BUILD)/btb_bank/4_place.odb flow/btb_bank/abstract.tcl flow/btb_bank/setup.tcl $(FLOW_LIB)
	$(call run_stage,$(OPENROAD) flow/btb_bank/abstract.tcl)

# ============================================================================
# Hand-off views
# ============================================================================

# The views that chip integration takes, one folder a level under
# $(HANDOFF), each file under a fixed name: the frozen bank, the changed
# bank and the top, whose views are written on the bank it places.
.PHONY: handoff bank-eco-views

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := btb_bank btb_bank_eco btb_top
VIEW_CORNERS    := slow typical fast
SDC_MODES       := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _power.v \
                  $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(SDC_MODES:%=_%.sdc))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_LEVELS)

# Sessions log to $(HANDOFF)/logs, so that the level folders hold views only
define handoff_stage
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "== $(@D) $(basename $(@F))"
	@start=$$(date +%s); log=$(HANDOFF)/logs/$(basename $(@F)).log; \
	if ! $(1) > $$log 2>&1; then tail -20 $$log; rm -f $@; exit 1; fi; \
	echo "$(basename $(@F)) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF)/logs/$(basename $(@F)).time
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.tmp
	@mv $@.tmp $@
endef

# Changed bank views, as bank-views writes the frozen bank's
bank-eco-views: $(VIEW_CORNERS:%=$(BUILD)/btb_bank_eco/btb_bank_eco_%.lib)

$(VIEW_CORNERS:%=$(BUILD)/btb_bank_eco/btb_bank_eco_%.lib): $(BUILD)/btb_bank_eco/btb_bank_eco_%.lib: \
    $(BUILD)/btb_bank_eco/6_final.odb flow/btb_bank/views.tcl $(BANK_FLOW)
	$(call run_stage,env VIEW_LEVEL=btb_bank_eco VIEW_CORNER=$* VIEW_SUFFIX=.new SIGNOFF_MODE=func \
	  $(OPENROAD) flow/btb_bank/views.tcl)
	@mv $@.new $@
	@if [ $* = slow ]; then mv $(@D)/btb_bank_eco.lef.new $(@D)/btb_bank_eco.lef; fi

$(BUILD)/btb_bank_eco/btb_bank_eco.lef: $(BUILD)/btb_bank_eco/btb_bank_eco_slow.lib

# Both banks' Liberty, abstract and SPEF are copied from their view
# stages, so the top's views and integration read the same files. The
# bank's btb_bank.lef is also written by the placed abstract stage, so the
# copy stops unless it is at least as new as the slow view written with it.
define bank_handoff
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/$(1)_%.lib
	$$(call handoff_copy,$(BUILD)/$(1)/views_$$*.spef)

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib
	@if [ $(BUILD)/$(1)/$(1).lef -ot $$< ]; then \
	  echo "handoff: $(BUILD)/$(1)/$(1).lef is missing or older than $$<, rerun make $$<"; exit 1; fi
	$$(call handoff_copy,$(BUILD)/$(1)/$(1).lef)
endef

$(eval $(call bank_handoff,btb_bank))
$(eval $(call bank_handoff,btb_bank_eco))

# Top views, one corner a session, on the placed bank's views of the same
# corner. The abstract is written with the slow view.
$(HANDOFF)/btb_top/btb_top_%.lib $(HANDOFF)/btb_top/btb_top_%.spef: $(BUILD)/btb_top/6_final.odb \
    $(HANDOFF)/$(TOP_BANK)/$(TOP_BANK)_%.lib flow/btb_top/views.tcl $(TOP_DEPS)
	$(call handoff_stage,env VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_BANK_LIB=$(HANDOFF)/$(TOP_BANK)/$(TOP_BANK)_$*.lib \
	  SIGNOFF_MODE=func $(OPENROAD) flow/btb_top/views.tcl)

$(HANDOFF)/btb_top/btb_top.lef: $(HANDOFF)/btb_top/btb_top_slow.lib

# GDS, netlists and the SDC of each mode, at every level. The changed bank
# takes the bank's setup and constraints.
define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_power.v &: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl \
    flow/$(2)/setup.tcl $(FLOW_LIB)
	$$(call handoff_stage,env HANDOFF_LEVEL=$(1) HANDOFF_WRITE=netlist HANDOFF_DIR=$$(@D) \
	  $$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl flow/$(2)/setup.tcl $(FLOW_LIB) \
    constraints/$(2).sdc $(3)
	$$(call handoff_stage,env HANDOFF_LEVEL=$(1) HANDOFF_WRITE=sdc HANDOFF_DIR=$$(@D) SIGNOFF_MODE=$$* \
	  $$(OPENROAD) flow/handoff.tcl)
endef

$(eval $(call level_handoff,btb_bank,btb_bank))
$(eval $(call level_handoff,btb_bank_eco,btb_bank))
$(eval $(call level_handoff,btb_top,btb_top,$(TOP_DEPS)))

# ============================================================================
# Reports and checks
# ============================================================================

LEVELS := btb_bank btb_top

# Timing, area and a picture of each placed level
report: $(BUILD)/btb_bank/4_place.odb
	@for level in $(LEVELS); do \
	  [ -f $(BUILD)/$$level/4_place.odb ] || continue; \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level $(OPENROAD) flow/lib/report.tcl \
	    > $(BUILD)/$$level/logs/report.log 2>&1 || { tail -20 $(BUILD)/$$level/logs/report.log; exit 1; }; \
	  cat $(BUILD)/$$level/reports/summary.txt; \
	done

.PHONY: check-final floorplan-cases

# Floorplan rules on every placed level. CI does not place the top, so its
# pin sides and layers are also checked in its flow settings.
check: $(BUILD)/btb_bank/4_place.odb
	tclsh scripts/check_top_settings.tcl flow/btb_top
	@for level in $(LEVELS); do \
	  [ -f $(BUILD)/$$level/4_place.odb ] || continue; \
	  FLOORPLAN_ODB=$(BUILD)/$$level/4_place.odb FLOORPLAN_LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done

# The same rules on the final databases, where the scan chains are judged,
# the changed bank's among them
check-final:
	@failed=0; \
	for folder in btb_bank btb_bank_eco btb_top; do \
	  level=$${folder%_eco}; \
	  FLOORPLAN_ODB=$(BUILD)/$$folder/6_final.odb FLOORPLAN_LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	done; \
	exit $$failed

# Each floorplan and settings rule on small good and bad cases
floorplan-cases:
	OUT_DIR=$(BUILD)/floorplan/cases scripts/check_floorplan_cases.sh

# ============================================================================
# Continuous integration
# ============================================================================

# Three groups side by side, twelve threads in all: the function checks of
# each level (bench and mutants), and the bank through placement with its
# flow checks, the floorplan rules and the early sign-off of both levels.
# The cases of the scan input, floorplan, level power and ring handshake
# checks add a few seconds each on one thread.
SIGNOFF := signoff run
CI_OUT  := $(BUILD)/signoff

ci: ci-bank-function ci-top-function ci-layout scan-inputs-cases floorplan-cases level-power-cases \
    ring-handshake-cases

ci-bank-function:
	$(SIGNOFF) signoff/btb_bank.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/ci_bank_function

ci-top-function:
	$(SIGNOFF) signoff/btb_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/ci_top_function

ci-layout: check $(BUILD)/btb_top/1_synth.v
	$(SIGNOFF) signoff/btb_bank.toml --early $(BUILD)/btb_bank/4_place.odb -j 2 --out $(CI_OUT)/ci_bank_early
	$(SIGNOFF) signoff/btb_top.toml --early $(BUILD)/btb_top/1_synth.v -j 2 --out $(CI_OUT)/ci_top_early

clean-bank:
	rm -rf $(BUILD)/btb_bank

clean-top:
	rm -rf $(BUILD)/btb_top

# ============================================================================
# Project checks
# ============================================================================

# Checks that signoff leaves to the project. scan-sim takes the level's
# final database unless SCAN_DESIGN names another (.odb or .v), and the
# chain list from its reports. targets reads the final databases, else the
# placed ones, and the IR figures of the signoff runs under $(CI_OUT).
.PHONY: fourstate scan-sim scan-sim-cases scan-inputs scan-inputs-cases level-power-cases targets

LEVEL ?= btb_bank

fourstate:
	OUT_DIR=$(BUILD)/fourstate scripts/fourstate.sh
	OUT_DIR=$(BUILD)/fourstate_together PLUSARGS=+start_together scripts/fourstate.sh
	OUT_DIR=$(BUILD)/fourstate_late_core PLUSARGS=+core_release=400 scripts/fourstate.sh

scan-sim:
	OUT_DIR=$(BUILD)/scan_sim/$(LEVEL) scripts/scan_sim.sh $(LEVEL)

scan-sim-cases:
	OUT_DIR=$(BUILD)/scan_sim/cases scripts/scan_sim_cases.sh

# The bank's scan inputs reach only SI pins whose SE is 0 in func mode,
# which the func-mode false path in constraints/btb_top.sdc relies on
SCAN_INPUTS_NETLIST ?= $(CI_OUT)/$(TOP_BANK)/layout/final.v

scan-inputs:
	timeout 600 $(PYTHON_EXE) scripts/check_scan_inputs.py -v $(SCAN_INPUTS_NETLIST)

scan-inputs-cases:
	OUT_DIR=$(BUILD)/scan_inputs/cases scripts/check_scan_inputs_cases.sh

# The level power check of targets on good and bad reports
level-power-cases:
	OUT_DIR=$(BUILD)/level_power/cases scripts/check_level_power_cases.sh

# Ring handshakes of one bank under both resets, and the bench on broken RTL
.PHONY: ring-handshake ring-handshake-cases

ring-handshake:
	OUT_DIR=$(BUILD)/ring_handshake scripts/ring_handshake.sh

ring-handshake-cases:
	OUT_DIR=$(BUILD)/ring_handshake/cases scripts/ring_handshake_cases.sh

targets:
	OUT_DIR=$(BUILD)/targets SIGNOFF_DIR=$(CI_OUT) BANK_LEVEL=$(TOP_BANK) TOP_RUN=$(TOP_SIGNOFF) scripts/targets.sh

# ============================================================================
# Flat timing
# ============================================================================

# Both levels timed flat in sta, each mode and corner, from the signoff run
# folders of the routed levels. Netlists and SPEF files can also be named,
# and CORNER in a SPEF path becomes SS or FF.
.PHONY: flat-timing budgets late-clock

FLAT_BANK_RUN     ?= $(CI_OUT)/$(TOP_BANK)
FLAT_TOP_RUN      ?= $(CI_OUT)/$(TOP_SIGNOFF)
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_SPEF    ?= $(FLAT_BANK_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_OUT          ?= $(BUILD)/flat_timing
FLAT_JOBS         ?= 4
FLAT_ENV           = BANK_NETLIST=$(FLAT_BANK_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
                     BANK_SPEF=$(FLAT_BANK_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) OUT_DIR=$(FLAT_OUT) FLAT_JOBS=$(FLAT_JOBS)

flat-timing:
	$(FLAT_ENV) scripts/flat_timing.sh timing

# Port budgets of every bank copy, from the func session at SS
budgets:
	$(FLAT_ENV) scripts/flat_timing.sh budgets

# Late-clock depths of the bank's pick registers from the last flat run,
# into the committed flow/btb_bank/late_clock.tcl. FLAT_RUN names it there.
FLAT_RUN ?= $(FLAT_OUT)
late-clock:
	python3 scripts/late_clock.py --slow $(FLAT_OUT)/func_slow/late_registers.tsv \
	  --fast $(FLAT_OUT)/func_fast/late_registers.tsv --run "$(FLAT_RUN)" --out flow/btb_bank/late_clock.tcl

# ============================================================================
# Full sign-off
# ============================================================================

# Every level rebuilt to GDS, the late change included, the full signoff
# run of each (the frozen bank, the changed bank and the top on the bank
# it places), the formal checks of the change, then the project's own
# checks. Every step runs even after a failure, and the target fails if any
# of them failed. It takes hours, so CI leaves it out.
.PHONY: signoff scan-sim-bank scan-sim-top

SIGNOFF_STEPS := fourstate scan-sim-bank scan-sim-top scan-inputs targets flat-timing budgets check-final
# Cores for each full signoff run; the top's DRC takes about 45 minutes at 12
SIGNOFF_JOBS  ?= 8

signoff: $(BUILD)/btb_bank/6_final.gds bank-views $(BUILD)/btb_bank_eco/6_final.gds bank-eco-views \
    $(BUILD)/btb_top/6_final.gds
	@failed=""; \
	$(SIGNOFF) signoff/btb_bank.toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/btb_bank || failed="$$failed btb_bank"; \
	$(SIGNOFF) signoff/btb_bank_eco.toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/btb_bank_eco || failed="$$failed btb_bank_eco"; \
	$(MAKE) --no-print-directory eco-check || failed="$$failed eco-check"; \
	$(SIGNOFF) signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$(TOP_SIGNOFF) || failed="$$failed $(TOP_SIGNOFF)"; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

scan-sim-bank:
	$(MAKE) --no-print-directory scan-sim LEVEL=btb_bank

# The top's chains run through the bank it places
scan-sim-top:
	BANK_DESIGN=$(BUILD)/$(TOP_BANK)/6_final.odb $(MAKE) --no-print-directory scan-sim LEVEL=btb_top

# Pictures of the routed levels, for runs/
.PHONY: pictures

pictures:
	@for level in $(LEVELS); do \
	  [ -f $(BUILD)/$$level/6_final.odb ] || { echo "no routed database of $$level"; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level $(OPENROAD) flow/lib/picture.tcl \
	    > $(BUILD)/$$level/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$$level/logs/picture.log; exit 1; }; \
	done

# Usage maps of the global-routed levels, for runs/. Every level named must
# have its global-routed database, and a level that fails keeps no map.
.PHONY: congestion

CONGESTION_LEVELS ?= $(LEVELS)

congestion:
	@for level in $(CONGESTION_LEVELS); do \
	  dir=$(BUILD)/$$level; \
	  maps="$$dir/$${level}_congestion.csv $$dir/$${level}_congestion_outline.csv $$dir/$${level}_congestion.png"; \
	  mkdir -p $$dir/logs $$dir/reports; \
	  rm -f $$maps; \
	  start=$$(date +%s); \
	  LEVEL=$$level $(OPENROAD) flow/lib/congestion.tcl > $$dir/logs/congestion.log 2>&1 \
	    || { tail -20 $$dir/logs/congestion.log; rm -f $$maps; echo "congestion: no map of $$level"; exit 1; }; \
	  $(PYTHON_EXE) flow/lib/heatmap_png.py $$maps > $$dir/reports/congestion.txt \
	    || { rm -f $$maps; echo "congestion: no picture of $$level"; exit 1; }; \
	  echo "== $$dir congestion $$(( $$(date +%s) - start )) s"; \
	  cat $$dir/reports/congestion.txt; \
	done

# ============================================================================
# Checks of the late change
# ============================================================================

.PHONY: eco-check eco-cells

# Formal checks of the changed engine, bounded from reset: the rule table,
# the mark invariant, the frozen engine alongside, and the direct form of
# the change (eco/checks/first_direct.patch, select on first) output for
# output. ECO_RTL=rtl runs them on the frozen engine, where the table and
# direct checks must fail.
ECO_RTL   ?= $(ECO_SRC)/rtl
ECO_CHECK := $(BUILD)/eco/checks

eco-check: eco-src
	@rm -rf $(ECO_CHECK)
	@mkdir -p $(ECO_CHECK)/src $(ECO_CHECK)/direct/rtl
	@cp rtl/btb_pkg.sv eco/checks/*.sv $(ECO_CHECK)/src
	@cp eco/checks/eco_engine.sby $(ECO_CHECK)
	@cp $(ECO_RTL)/btb_update_engine.sv $(ECO_CHECK)/src
	@sed 's/^module btb_update_engine$$/module btb_update_engine_frozen/' rtl/btb_update_engine.sv \
	  > $(ECO_CHECK)/src/btb_update_engine_frozen.sv
	@grep -q '^module btb_update_engine_frozen$$' $(ECO_CHECK)/src/btb_update_engine_frozen.sv
	@cp rtl/btb_update_engine.sv $(ECO_CHECK)/direct/rtl
	@$(ECO_PATCH) -d $(ECO_CHECK)/direct < eco/checks/first_direct.patch > $(ECO_CHECK)/direct/patch.log 2>&1 || \
	  { cat $(ECO_CHECK)/direct/patch.log; echo "eco-check: eco/checks/first_direct.patch does not apply"; exit 1; }
	@sed 's/^module btb_update_engine$$/module btb_update_engine_direct/' $(ECO_CHECK)/direct/rtl/btb_update_engine.sv \
	  > $(ECO_CHECK)/src/btb_update_engine_direct.sv
	@grep -q '^module btb_update_engine_direct$$' $(ECO_CHECK)/src/btb_update_engine_direct.sv
	cd $(ECO_CHECK) && timeout 1800 sby -j 2 -f eco_engine.sby

# Engine alone through flow/synth.tcl, frozen and changed, at the bank's size
ECO_CELLS := $(BUILD)/eco/cells

eco-cells: eco-src
	@for side in frozen changed; do \
	  dir=rtl; [ $$side = changed ] && dir=$(ECO_SRC)/rtl; \
	  mkdir -p $(ECO_CELLS)/$$side; \
	  env DESIGN=btb_update_engine RTL_DIR=$$dir OUT_DIR=$(ECO_CELLS)/$$side CLOCK_PERIOD_PS=1111 \
	    SYNTH_PARAMS="WAYS=7" $(YOSYS) -c flow/synth.tcl > $(ECO_CELLS)/$$side/synth.log 2>&1 || \
	    { tail -20 $(ECO_CELLS)/$$side/synth.log; exit 1; }; \
	  echo "$$side: $$(grep -m1 -E '^ +[0-9]+ +[0-9.]+ +cells$$|Number of cells' $(ECO_CELLS)/$$side/synth_stat.txt)"; \
	done
