SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

BUILD ?= build
RTL_FILES ?= rtl/prx_pkg.sv $(filter-out rtl/prx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
export TMPDIR ?= /tmp

SLICE := $(BUILD)/prx_slice
TOP := $(BUILD)/prx_top
SLICE_VIEWS := $(SLICE)/prx_slice.lef $(SLICE)/prx_slice_SS.lib $(SLICE)/prx_slice_TT.lib $(SLICE)/prx_slice_FF.lib
COMMON := flow/kit.tcl flow/load.tcl

# The top reads the slice by its views at every stage.
.SECONDEXPANSION:
views_prx_slice :=
views_prx_top := $(SLICE_VIEWS)
VIEWS = $$(views_$$*)

.PHONY: all synth-slice floorplan-slice place-slice abstract-slice \
  synth-top floorplan-top place-top ci-flow check-stage-slice check-stage-top \
  check-floorplan-slice check-floorplan-top check-cases FORCE \
  cts-slice route-slice eco-slice finish-slice gds-slice cts-top route-top eco-top eco-timing-top finish-top gds-top

all: place-top

-include model/model.mk

# CONTENT STAMPS
# A stage reruns when the content of one of its inputs changes, not its date.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,stage,command): log and run time under the level's logs/
define run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(notdir $(@D)) $(1)"
	@start=$$(date +%s); \
	  status=0; $(2) > $(@D)/logs/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(@D)/logs/$(1).time; \
	  cat $(@D)/logs/*.time > $(@D)/reports/run_times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(@D)/logs/$(1).log; exit $$status; fi
endef

OPENROAD_ENV = LEVEL=$* BUILD_DIR=$(@D) BLOCK_DIR=$(SLICE)

# SYNTHESIS
$(BUILD)/%/.stamp/synth: $(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/%_settings.tcl FORCE
	$(stamp)

$(BUILD)/%/1_synth.v: $(BUILD)/%/.stamp/synth
	$(call run,1_synth,LEVEL=$* BUILD_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

# FLOORPLAN
$(BUILD)/%/.stamp/floorplan: $(VIEWS) $(BUILD)/%/1_synth.v flow/floorplan_%.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/.stamp/floorplan
	$(call run,2_1_floorplan,$(OPENROAD_ENV) $(OPENROAD) flow/floorplan_$*.tcl)

$(BUILD)/%/.stamp/scan_swap: $(VIEWS) $(BUILD)/%/2_1_floorplan.odb flow/scan_swap.tcl flow/%_settings.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/2_2_scan_swap.odb: $(BUILD)/%/.stamp/scan_swap
	$(call run,2_2_scan_swap,$(OPENROAD_ENV) $(OPENROAD) flow/scan_swap.tcl)

$(BUILD)/%/.stamp/tapcell: $(VIEWS) $(BUILD)/%/2_2_scan_swap.odb flow/tapcell.tcl flow/%_settings.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/2_3_tapcell.odb: $(BUILD)/%/.stamp/tapcell
	$(call run,2_3_tapcell,$(OPENROAD_ENV) $(OPENROAD) flow/tapcell.tcl)

$(BUILD)/%/.stamp/pdn: $(VIEWS) $(BUILD)/%/2_3_tapcell.odb flow/pdn_%.tcl flow/%_settings.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/.stamp/pdn
	$(call run,2_4_pdn,$(OPENROAD_ENV) $(OPENROAD) flow/pdn_$*.tcl)

# PLACEMENT
$(BUILD)/%/.stamp/global_place: $(VIEWS) $(BUILD)/%/2_floorplan.odb flow/global_place.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/.stamp/global_place
	$(call run,3_1_gpl,$(OPENROAD_ENV) $(OPENROAD) flow/global_place.tcl)

$(BUILD)/%/.stamp/scan_stitch: $(VIEWS) $(BUILD)/%/3_1_gpl.odb flow/scan_stitch.tcl flow/%_settings.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/3_1_scan.odb: $(BUILD)/%/.stamp/scan_stitch
	$(call run,3_1_scan_stitch,$(OPENROAD_ENV) $(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/%/.stamp/resize: $(VIEWS) $(BUILD)/%/3_1_scan.odb flow/resize.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/3_2_place.odb: $(BUILD)/%/.stamp/resize
	$(call run,3_2_resize,$(OPENROAD_ENV) $(OPENROAD) flow/resize.tcl)

# CLOCK TREE
$(BUILD)/%/.stamp/cts: $(VIEWS) $(BUILD)/%/3_2_place.odb flow/cts.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl flow/kit.tcl FORCE
	$(stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/.stamp/cts
	$(call run,4_cts,$(OPENROAD_ENV) $(OPENROAD) flow/cts.tcl)

# ROUTING
$(BUILD)/%/.stamp/global_route: $(VIEWS) $(BUILD)/%/4_cts.odb flow/global_route.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl flow/kit.tcl FORCE
	$(stamp)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/.stamp/global_route
	$(call run,5_1_grt,$(OPENROAD_ENV) $(OPENROAD) flow/global_route.tcl)

$(BUILD)/%/.stamp/detail_route: $(VIEWS) $(BUILD)/%/5_1_grt.odb flow/detail_route.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl flow/kit.tcl FORCE
	$(stamp)

# Detailed routing starts only from a global route without overflow whose
# setup at SS and hold at FF are within GRT_WNS_LIMIT (ps) of being met.
GRT_WNS_LIMIT ?= -50

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/.stamp/detail_route
	@awk -v limit=$(GRT_WNS_LIMIT) ' \
	  /^(setup wns SS|hold wns FF) \(ps\)/ && $$NF + 0 < limit { print "$*: global route " $$0 ", limit " limit " ps"; bad = 1 } \
	  /^overflow/ && $$NF != 0 { print "$*: global route overflow " $$NF; bad = 1 } \
	  END { exit bad }' $(@D)/reports/grt.txt
	$(call run,5_2_route,$(OPENROAD_ENV) ROUTE_STEP=route $(OPENROAD) flow/detail_route.tcl)

# The routed level's DRC, wire and extracted timing reports.
$(BUILD)/%/5_2_route.spef: $(BUILD)/%/5_2_route.odb
	$(call run,5_3_route_report,$(OPENROAD_ENV) ROUTE_STEP=report $(OPENROAD) flow/detail_route.tcl)

# ECO
# The last violations of the routed level are repaired in place: clock
# delays for early port registers, slew, setup and hold, then an
# incremental route of the changed nets. A level with hardened blocks also
# balances their clock pins again.
eco_files_prx_slice :=
eco_files_prx_top := flow/eco_blocks.tcl

$(BUILD)/%/.stamp/eco: $(VIEWS) $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_2_route.spef flow/eco.tcl $$(eco_files_$$*) flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl flow/kit.tcl FORCE
	$(stamp)

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/.stamp/eco
	$(call run,5_3_eco,$(OPENROAD_ENV) $(OPENROAD) flow/eco.tcl)

# TIMING ECO
# The ECO's own repairs rest on placement estimates for the nets that they
# change, so a level named in TIMING_ECO_LEVELS repairs its last setup
# misses on the ECO's extracted route, by threshold voltage swaps alone.
TIMING_ECO_LEVELS ?= prx_top

$(BUILD)/%/.stamp/eco_timing: $(VIEWS) $(BUILD)/%/5_3_eco.odb flow/eco_timing.tcl flow/%_settings.tcl constraints/%.func.sdc constraints/%_common.tcl flow/kit.tcl FORCE
	$(stamp)

$(BUILD)/%/5_4_eco_timing.odb: $(BUILD)/%/.stamp/eco_timing
	$(call run,5_4_eco_timing,$(OPENROAD_ENV) $(OPENROAD) flow/eco_timing.tcl)

# FINISH
# A level named in TIMING_ECO_LEVELS is finished from its timing ECO, one
# named in ECO_LEVELS from its ECO database, and any other from its routed
# one.
ECO_LEVELS ?= prx_slice prx_top
FINISH_FROM = $(if $(filter $*,$(TIMING_ECO_LEVELS)),5_4_eco_timing.odb,$(if $(filter $*,$(ECO_LEVELS)),5_3_eco.odb,5_2_route.odb))

$(BUILD)/%/.stamp/finish: $(VIEWS) $(BUILD)/%/$$(FINISH_FROM) flow/finish.tcl flow/%_settings.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/.stamp/finish
	$(call run,6_finish,$(OPENROAD_ENV) FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl)

# GDS
# Cells stay instances of the kit's layouts, and the top takes the routed
# slice's own GDS. The fakeram macros have no layout in the kit.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x256.lef
KIT_GDS := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
gds_prx_slice :=
gds_prx_top := $(SLICE)/6_final.gds
lefs_prx_slice :=
lefs_prx_top := $(SLICE)/prx_slice.lef

$(BUILD)/%/.stamp/gds: $$(gds_$$*) $$(lefs_$$*) $(BUILD)/%/6_final.def flow/stream_gds.py FORCE
	$(stamp)

$(BUILD)/%/6_final.gds: $(BUILD)/%/.stamp/gds
	$(call run,6_gds,python3 flow/stream_gds.py --design $* --def $(@D)/6_final.def \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(lefs_$*) --gds $(KIT_GDS) $(gds_$*) \
	  --allow-empty 'fakeram.*' --out $@)

# SLICE ABSTRACT
# The top reads views of the routed slice, with its tree and extracted wires.
# SLICE_VIEWS_FROM = placed writes them from the placed slice instead, with
# ideal clocks, so that the landing checks can place the top without routing.
SLICE_VIEWS_FROM ?= routed
ifeq ($(SLICE_VIEWS_FROM),placed)
abstract_inputs := $(SLICE)/3_2_place.odb
else
abstract_inputs := $(SLICE)/6_final.odb $(SLICE)/6_final.spef
endif

$(SLICE)/.stamp/abstract: $(abstract_inputs) flow/abstract.tcl constraints/prx_slice.shift.sdc constraints/prx_slice_common.tcl $(COMMON) FORCE
	$(stamp)

$(SLICE)/prx_slice.lef: $(SLICE)/.stamp/abstract
	$(call run,7_abstract_lef,LEVEL=prx_slice BUILD_DIR=$(@D) VIEW=lef VIEWS_FROM=$(SLICE_VIEWS_FROM) $(OPENROAD) flow/abstract.tcl)

$(SLICE)/prx_slice_%.lib: $(SLICE)/.stamp/abstract
	$(call run,7_abstract_$*,LEVEL=prx_slice BUILD_DIR=$(@D) VIEW=lib CORNER=$* VIEWS_FROM=$(SLICE_VIEWS_FROM) $(OPENROAD) flow/abstract.tcl)

# LEVEL TARGETS
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_2_place.odb
abstract-slice: $(SLICE_VIEWS)
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_2_place.odb
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_2_route.odb
eco-slice: $(SLICE)/5_3_eco.odb
finish-slice: $(SLICE)/6_final.odb
gds-slice: $(SLICE)/6_final.gds
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
eco-timing-top: $(TOP)/5_4_eco_timing.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

# CHECKS
# check_stage runs once a mode, on the stitched global placement.
define check_stage
	@for mode in func mbist shift; do \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(SLICE) MODE=$$mode DB=$< $(OPENROAD) flow/check_stage.tcl \
	    > $(BUILD)/$(1)/logs/check_stage_$$mode.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/logs/check_stage_$$mode.log; exit 1; }; \
	  tail -n 1 $(BUILD)/$(1)/logs/check_stage_$$mode.log; \
	done
endef

define check_floorplan
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(SLICE) DB=$< $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/check_floorplan.log
endef

check-stage-slice: $(SLICE)/3_1_scan.odb
	$(call check_stage,prx_slice)

check-stage-top: $(TOP)/3_1_scan.odb
	$(call check_stage,prx_top)

check-floorplan-slice: $(SLICE)/3_1_scan.odb
	$(call check_floorplan,prx_slice)

check-floorplan-top: $(TOP)/3_1_scan.odb
	$(call check_floorplan,prx_top)

ci-flow: check-stage-slice check-floorplan-slice

# LANDING CHECKS
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-signoff-slice ci-signoff-top ci-early netlist-sim bist-map
ci:
	$(MAKE) SLICE_VIEWS_FROM=placed ci-signoff-slice ci-signoff-top ci-flow check-stage-top check-floorplan-top \
	  check-cases ci-early netlist-sim bist-map

ci-signoff-slice:
	$(SIGNOFF) run signoff/prx_slice.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_prx_slice

ci-signoff-top:
	$(SIGNOFF) run signoff/prx_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_prx_top

ci-early: $(SLICE)/3_1_scan.odb $(TOP)/3_1_scan.odb
	$(SIGNOFF) run signoff/prx_slice.toml --early $(SLICE)/3_1_scan.odb
	$(SIGNOFF) run signoff/prx_top.toml --early $(TOP)/3_1_scan.odb

# FAILURE CASES
# Each case must make its own check give its FAIL verdict. A case that
# passes, or a check that stops without a verdict, fails this target.
STAGE_CASES := $(sort $(wildcard tests/cases/stage_*))
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*))

define expect_failure
	  if $(2) > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: $(1) passed, a failure was expected"; status=1; \
	  elif grep -q "^$(1) .*: FAIL" $(BUILD)/cases/$$name.log; then \
	    echo "$$name: $$(grep -m1 '^FAIL' $(BUILD)/cases/$$name.log)"; \
	  else \
	    echo "$$name: $(1) stopped without a verdict"; status=1; \
	  fi
endef

check-cases: $(SLICE)/3_1_scan.odb $(TOP)/3_1_scan.odb
	@mkdir -p $(BUILD)/cases
	@status=0; \
	for case in $(STAGE_CASES); do \
	  name=$$(basename $$case); \
	  $(call expect_failure,check_stage,LEVEL=prx_slice BUILD_DIR=$(SLICE) BLOCK_DIR=$(SLICE) MODE=func \
	    DB=$(SLICE)/3_1_scan.odb CASE=$$case $(OPENROAD) flow/check_stage.tcl); \
	done; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  level=prx_slice; case $$name in *_top_*) level=prx_top;; esac; \
	  $(call expect_failure,check_floorplan,LEVEL=$$level BUILD_DIR=$(BUILD)/$$level BLOCK_DIR=$(SLICE) \
	    DB=$(BUILD)/$$level/3_1_scan.odb CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl); \
	done; \
	exit $$status

FORCE:

# NETLIST CHECKS
# Four-state reset and scan flush of the placed netlists, and the BIST map.
netlist-sim: $(SLICE)/3_2_place.odb $(TOP)/3_2_place.odb
	BUILD=$(BUILD) bash scripts/netlist_sim.sh

bist-map: $(SLICE)/3_2_place.odb $(TOP)/3_2_place.odb
	@for level in prx_slice prx_top; do \
	  DB=$(BUILD)/$$level/3_2_place.odb MAP=$(BUILD)/$$level/reports/bist_map.txt $(OPENROAD) scripts/bist_map.tcl \
	    > $(BUILD)/$$level/logs/bist_map.log 2>&1 || { tail -n 20 $(BUILD)/$$level/logs/bist_map.log; exit 1; }; \
	  tail -n 1 $(BUILD)/$$level/logs/bist_map.log; \
	done

# Cases that each netlist check must fail on. They take about six minutes
# each, so they stay out of the landing checks.
check-netlist-cases: $(SLICE)/3_2_place.odb $(TOP)/3_2_place.odb
	@mkdir -p $(BUILD)/cases
	@if NETSIM_OUT=$(BUILD)/netsim_chain CASE=tests/cases/netlist_cut_chain.tcl CASE_LEVEL=prx_slice BUILD=$(BUILD) \
	    bash scripts/netlist_sim.sh > $(BUILD)/netsim_chain.log 2>&1; then echo "netlist_cut_chain: passed, expected a failure"; exit 1; fi
	@if NETSIM_OUT=$(BUILD)/netsim_ready CASE=tests/cases/netlist_unknown_ready.tcl CASE_LEVEL=prx_top BUILD=$(BUILD) \
	    bash scripts/netlist_sim.sh > $(BUILD)/netsim_ready.log 2>&1; then echo "netlist_unknown_ready: passed, expected a failure"; exit 1; fi
	@if DB=$(SLICE)/3_2_place.odb MAP=$(BUILD)/cases/bist_map.txt CASE=tests/cases/bist_map_cut_enable.tcl \
	    $(OPENROAD) scripts/bist_map.tcl > $(BUILD)/cases_bist_map.log 2>&1; then echo "bist_map_cut_enable: passed, expected a failure"; exit 1; fi
	@echo "netlist and BIST map cases fail as expected"

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level,
# then the project's own checks on the final databases. Each step runs
# whatever failed before it, and the target fails if any step did.
STA ?= sta
FLAT_MODES := func mbist shift

.PHONY: signoff signoff-build signoff-checks flat-timing final-checks bump-sources

# The bump array that feeds the top's M9 mesh, as sign-off's power sources.
bump-sources: $(TOP)/2_floorplan.odb
	DB=$< OUT=signoff/prx_top.sources.toml $(OPENROAD) scripts/bump_sources.tcl
signoff: signoff-build
	@$(MAKE) --no-print-directory signoff-checks

signoff-build: $(SLICE)/6_final.gds $(SLICE_VIEWS) $(TOP)/6_final.gds

signoff-checks:
	@mkdir -p $(BUILD)/signoff_logs
	@status=0; \
	DB=$(TOP)/2_floorplan.odb OUT=$(BUILD)/signoff_logs/prx_top.sources.toml $(OPENROAD) scripts/bump_sources.tcl \
	  > $(BUILD)/signoff_logs/bump_sources.log 2>&1 || status=1; \
	cmp -s $(BUILD)/signoff_logs/prx_top.sources.toml signoff/prx_top.sources.toml \
	  || { echo "signoff/prx_top.sources.toml differs from the grid: make bump-sources"; status=1; }; \
	$(MAKE) --no-print-directory -k -j4 signoff-run-prx_slice signoff-run-prx_top flat-timing final-checks || status=1; \
	exit $$status

# The four checks read only the final databases and views, so they run
# side by side.
SIGNOFF_RUNS := signoff-run-prx_slice signoff-run-prx_top
.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(BUILD)/signoff_logs
	@status=0; \
	$(SIGNOFF) run signoff/$*.toml > $(BUILD)/signoff_logs/$*.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff_logs/$*.log; \
	exit $$status

flat-timing:
	@mkdir -p $(BUILD)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in SS FF; do \
	    BUILD=$(BUILD) MODE=$$mode CORNER=$$corner $(STA) -no_init -exit scripts/flat_timing.tcl \
	      > $(BUILD)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	    tail -n 1 $(BUILD)/flat/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# Floorplan, scan and clock targets, the netlist simulations and the BIST
# map, on the final databases.
final-checks:
	@status=0; \
	for level in prx_slice prx_top; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level BLOCK_DIR=$(SLICE) DB=$(BUILD)/$$level/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$$level/logs/check_floorplan_final.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/$$level/logs/check_floorplan_final.log; \
	  DB=$(BUILD)/$$level/6_final.odb MAP=$(BUILD)/$$level/reports/bist_map_final.txt $(OPENROAD) scripts/bist_map.tcl \
	    > $(BUILD)/$$level/logs/bist_map_final.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/$$level/logs/bist_map_final.log; \
	done; \
	STAGE=6_final NETSIM_OUT=$(BUILD)/netsim_final BUILD=$(BUILD) bash scripts/netlist_sim.sh \
	  > $(BUILD)/netsim_final.log 2>&1 || status=1; \
	grep -E "^(NETLIST|chain)" $(BUILD)/netsim_final.log | tail -n 41; \
	exit $$status

# A case that the flat timing script must fail on, outside the landing
# checks because it needs both routed levels.
check-flat-cases: $(SLICE)/6_final.v $(TOP)/6_final.v
	@mkdir -p $(BUILD)/cases
	@for case in $(sort $(wildcard tests/cases/flat_*.tcl)); do \
	  name=$$(basename $$case); \
	  if BUILD=$(BUILD) MODE=func CORNER=SS CASE=$$case $(STA) -no_init -exit scripts/flat_timing.tcl \
	      > $(BUILD)/cases/$$name.log 2>&1; then echo "$$name: passed, a failure was expected"; exit 1; fi; \
	  grep -q "^flat_timing .*: FAIL" $(BUILD)/cases/$$name.log || { echo "$$name: stopped without a verdict"; exit 1; }; \
	  echo "$$name: $$(grep -m1 '^FAIL' $(BUILD)/cases/$$name.log)"; \
	done
