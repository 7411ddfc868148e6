FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
# Routing runs alone on the machine, on twelve threads; the thread counts
# are fixed so that a run repeats exactly. The detailed router's memory grows
# with the share of the die it has routed, not with its threads: 40.7 GB at
# the peak on twelve threads (run r7), 41.9 GB on ten (run r8), and 30 GB at
# a tenth of the first pass of an ECO route on four.
FLOW_ROUTE_CORES ?= 12
# With glibc's allocator the router's resident memory stays at the level of
# its busiest batch of workers: 37.0 GB at the end of the first pass of run
# r13, 40.4 GB at that pass's peak and 42.4 GB in the second (87.7% of the
# machine). Under jemalloc the same first pass on r13's global route gave the
# same 35,975 violations, ended at 4.3 GB and peaked at 37.6 GB, in 23.6
# minutes against 26.8. Global and detailed routing, and the ECO's route, run
# with it preloaded, and stop if it is missing (Debian: libjemalloc2).
FLOW_MALLOC ?= /lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_WITH_MALLOC = test -f $(FLOW_MALLOC) || { echo "missing $(FLOW_MALLOC) (apt-get install libjemalloc2)"; exit 1; }; LD_PRELOAD=$(FLOW_MALLOC)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/beacon_cru/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/beacon_cru/$(FLOW_VARIANT)
# Checks and trials log outside the flow's stage logs
ANALYSIS_LOGS := $(abspath build/analysis/logs)

# A step of our own ends its log with the line that the stock stages write
STEP_TIME = /usr/bin/time -a -o $(1) -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_ARGS)
FLOW_MAKE = $(call FLOW_MAKE_AT,$(FLOW_CORES))

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-clean flow-eco eco-swap-probe early floorplan-check flow-ci clock-check clock-leaves area-check cts-trial cts-trial-grt

# STAGES
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

flow-place:
	$(FLOW_MAKE) place

flow-cts:
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory -f flow/flow.mk $(FLOW_RESULTS)/4_2_shift_hold.odb

# Hold repair in shift mode on the built tree, which then stands in for the
# tree stage's database
$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/gate_case.tcl constraints/shift.sdc
	$(call STEP_TIME,$(FLOW_LOGS)/4_2_shift_hold.log) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb

# Hold in shift mode once more on the global route's parasitics, before the
# detailed route (flow/grt_shift_hold.tcl), with this margin in ps; empty
# leaves the pass out. In run r14 placement parasitics had left one scan
# input path 21 ps short at sign-off (runs/signoff_r14_eco.rst). Trial r15
# ran the pass at 18 ps on r14's tree: 263 hold buffers, and sign-off's slack
# check then passed with that path at +11.0 ps at FF (runs/trial_r15.rst).
# No whole run from a clean checkout has carried it yet.
GRT_SHIFT_HOLD_MARGIN ?= 18
flow-route: flow-cts
ifneq ($(GRT_SHIFT_HOLD_MARGIN),)
	$(FLOW_WITH_MALLOC) $(call FLOW_MAKE_AT,$(FLOW_ROUTE_CORES)) grt
	$(call STEP_TIME,$(FLOW_LOGS)/5_1_grt_shift_hold.log) $(call FLOW_MAKE_AT,$(FLOW_ROUTE_CORES)) run \
	  RUN_SCRIPT=$(abspath flow/grt_shift_hold.tcl) RUN_LOG_NAME_STEM=5_1_grt_shift_hold \
	  BEACON_GRT_SHIFT_HOLD_MARGIN=$(GRT_SHIFT_HOLD_MARGIN)
endif
	$(FLOW_WITH_MALLOC) $(call FLOW_MAKE_AT,$(FLOW_ROUTE_CORES)) route

flow-final: flow-route
	$(call FLOW_MAKE_AT,$(FLOW_ROUTE_CORES)) finish

flow-clean:
	$(FLOW_MAKE) clean_all

# Restart from one stage, keeping the stages before it
flow-redo-%:
	$(FLOW_MAKE) clean_$*
	$(FLOW_MAKE) $*

# HOLD ECO
# On the final database of ECO_FROM, with sign-off's parasitics of that
# layout, into a variant of its own: make flow-eco ECO_MODE=shift, then
# make signoff-eco. ECO_FIX = route repairs with new buffers and routes
# them (flow/eco.tcl); ECO_FIX = swap gives buffers on the failing paths
# slower cells of the same footprint and leaves every wire as it is
# (flow/eco_swap.tcl, fast corner only, hold only).
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_MODE ?= shift
ECO_FIX ?= route
# setup slack in ps that a swapped cell's output must have at FF beforehand
ECO_SWAP_SETUP ?= 200
ECO_SCRIPT := $(abspath flow/$(if $(filter swap,$(ECO_FIX)),eco_swap.tcl,eco.tcl))
ECO_HOLD_MARGIN ?= 8
ECO_SLEW_MARGIN ?=
# the log of an earlier ECO route on the same database, whose DRT-1231 pins
# are cleared before its route
ECO_CLEAR_FROM_LOG ?=
ECO_SPEF_DIR ?= build/signoff/beacon_cru/parasitics
# sign-off's constraints of ECO_MODE at FF as it applied them (ECO_FIX = swap)
ECO_SIGNOFF_SDC ?= build/signoff/beacon_cru/timing/$(ECO_MODE)/FF/effective.sdc
ECO_SOURCE := $(FLOW_WORK)/results/asap7/beacon_cru/$(ECO_FROM)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/beacon_cru/$(ECO_VARIANT)
FLOW_ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

flow-eco:
	test -f $(ECO_SOURCE)/6_final.odb
	test -f $(ECO_SPEF_DIR)/SS.spef
	test -f $(ECO_SPEF_DIR)/FF.spef
	$(if $(filter swap,$(ECO_FIX)),test -f $(ECO_SIGNOFF_SDC))
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/beacon_cru/$(ECO_VARIANT)
	$(if $(ECO_CLEAR_FROM_LOG),cp $(ECO_CLEAR_FROM_LOG) $(ECO_RESULTS)/eco_clear_from.log,rm -f $(ECO_RESULTS)/eco_clear_from.log)
	$(FLOW_WITH_MALLOC) $(call STEP_TIME,$(FLOW_WORK)/logs/asap7/beacon_cru/$(ECO_VARIANT)/6_0_eco.log) \
	  $(FLOW_ECO_MAKE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	  BEACON_ECO_FROM=$(ECO_SOURCE) BEACON_ECO_SDC=$(abspath constraints/$(ECO_MODE).sdc) \
	  BEACON_ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) BEACON_ECO_HOLD_MARGIN="$(ECO_HOLD_MARGIN)" BEACON_ECO_SLEW_MARGIN="$(ECO_SLEW_MARGIN)" \
	  BEACON_ECO_SWAP_SETUP=$(ECO_SWAP_SETUP) BEACON_ECO_SWAP_PROBE= \
	  BEACON_ECO_SIGNOFF_SDC=$(abspath $(ECO_SIGNOFF_SDC))
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(FLOW_ECO_MAKE) do-6_report do-gds

# What the swap's wiring check says of given "instance master" pairs, with
# no change: make eco-swap-probe ECO_SWAP_PROBE="hold19829 HB1xp67_ASAP7_75t_R"
ECO_SWAP_PROBE ?=
eco-swap-probe:
	test -n "$(ECO_SWAP_PROBE)"
	mkdir -p $(FLOW_WORK)/logs/asap7/beacon_cru/swap_probe
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=swap_probe \
	  NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) run RUN_SCRIPT=$(abspath flow/eco_swap.tcl) RUN_LOG_NAME_STEM=swap_probe LOG_DIR=$(ANALYSIS_LOGS) \
	  BEACON_ECO_FROM=$(ECO_SOURCE) BEACON_ECO_SDC=$(abspath constraints/$(ECO_MODE).sdc) BEACON_ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  BEACON_ECO_HOLD_MARGIN="$(ECO_HOLD_MARGIN)" BEACON_ECO_SWAP_SETUP=$(ECO_SWAP_SETUP) BEACON_ECO_SWAP_PROBE="$(ECO_SWAP_PROBE)" \
	  BEACON_ECO_SIGNOFF_SDC=$(abspath $(ECO_SIGNOFF_SDC))

# CHECKS ON THE PLACED DESIGN
early: flow-place
	signoff run signoff/beacon_cru.toml --early $(FLOW_RESULTS)/3_place.odb

floorplan-check: flow-place
	openroad -exit -no_init -threads 1 -python scripts/floorplan_check.py $(FLOW_RESULTS)/3_place.odb flow/config.mk

flow-ci:
	bash scripts/ci_flow.sh

# CLOCK AND AREA TARGETS
# On the furthest database of the variant, and for the clocks at each corner
# in a session of its own.
FLOW_DATABASE ?= $(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

# With CLOCK_SPEF_DIR (sign-off's parasitics folder) each corner reads
# sign-off's own extraction, SS.spef and FF.spef.
CLOCK_SPEF_DIR ?=
CLOCK_GLOBAL_ROUTE ?= 0
clock-check:
	status=0; \
	for corner in slow fast; do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$(abspath $(CLOCK_SPEF_DIR))/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    [ -f "$$spef" ] || { echo "MISS no parasitics $$spef"; exit 1; }; \
	  fi; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_check.tcl) RUN_LOG_NAME_STEM=clock_check_$$corner LOG_DIR=$(ANALYSIS_LOGS) \
	    BEACON_CORNER=$$corner BEACON_DB=$(FLOW_DATABASE) BEACON_SPEF=$$spef BEACON_GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) || status=1; \
	done; \
	exit $$status

# Leaves of one clock by their latest sink at SS, with sign-off's SS
# extraction, and what-if sizes: make clock-leaves CLOCK_SPEF_DIR=...
# CLOCK_LEAVES_SWAPS="inst master ..."
CLOCK_LEAVES_CLOCK ?= clk_q
CLOCK_LEAVES_SWAPS ?=
clock-leaves:
	test -f $(abspath $(CLOCK_SPEF_DIR))/SS.spef
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_leaves.tcl) RUN_LOG_NAME_STEM=clock_leaves LOG_DIR=$(ANALYSIS_LOGS) \
	  BEACON_DB=$(FLOW_DATABASE) BEACON_SPEF=$(abspath $(CLOCK_SPEF_DIR))/SS.spef BEACON_CLOCK=$(CLOCK_LEAVES_CLOCK) \
	  BEACON_SWAPS="$(CLOCK_LEAVES_SWAPS)" | grep -E "^(swap|late|early|path|  )"

area-check:
	openroad -exit -no_init -threads 1 -python scripts/area_check.py $(FLOW_DATABASE)

# TRIAL TREES
# A tree without timing repair on the variant's placement, then its clock
# figures at each corner: make cts-trial TRIAL=name CTS_TRIAL_ARGS="..."
TRIAL ?= trial
CTS_TRIAL_ARGS ?= -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
TRIAL_DB = $(abspath build/trials/$(TRIAL).odb)

cts-trial:
	mkdir -p build/trials
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/cts_trial.tcl) RUN_LOG_NAME_STEM=cts_trial_$(TRIAL) LOG_DIR=$(ANALYSIS_LOGS) \
	  BEACON_CTS_TRIAL=1 BEACON_CTS_ARGS="$(CTS_TRIAL_ARGS)" BEACON_TRIAL_DB=$(TRIAL_DB)
	$(MAKE) --no-print-directory clock-check FLOW_DATABASE=$(TRIAL_DB) > build/trials/$(TRIAL).clock.txt 2>&1 || true
	grep -E "^(beacon_cru_|MISS|clk_)" build/trials/$(TRIAL).clock.txt

# The same figures on a global route of the trial tree
cts-trial-grt:
	$(MAKE) --no-print-directory clock-check FLOW_DATABASE=$(TRIAL_DB) CLOCK_GLOBAL_ROUTE=1 > build/trials/$(TRIAL).grt.txt 2>&1 || true
	grep -E "^(beacon_cru_|MISS|clk_)" build/trials/$(TRIAL).grt.txt
