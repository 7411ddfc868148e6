# HAND-OFF VIEWS
# Written from the final database of a flow variant and from sign-off's
# parasitics into VIEWS_DIR (build/views). Every timing session loads one corner only and
# takes about 2.5 GB, so make -j4 views runs four of them at once.
VIEWS_DATABASE_DIR ?= build/flow/results/asap7/beacon_cru/base
VIEWS_SIGNOFF_DIR ?= build/signoff/beacon_cru
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := SS FF
VIEWS_MODES := func shift

VIEWS_DB := $(VIEWS_DATABASE_DIR)/6_final.odb
VIEWS_GDS_IN := $(VIEWS_DATABASE_DIR)/6_final.gds
VIEWS_SPEF_IN = $(VIEWS_SIGNOFF_DIR)/parasitics/$(1).spef
VIEWS_NETLIST := $(VIEWS_DIR)/netlist/beacon_cru.v
VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_GDS_IN) $(VIEWS_DATABASE_DIR)/6_final.v $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF_IN,$(corner))) \
  $(VIEWS_SIGNOFF_DIR)/report.json $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc)

# One openroad session through the flow's environment, which sets the
# platform's library lists. Its log goes to the views' work folder.
VIEWS_SESSION = $(call FLOW_MAKE_AT,2) run RUN_SCRIPT=$(abspath scripts/views/$(1)) RUN_LOG_NAME_STEM=$(2) \
  LOG_DIR=$(abspath $(VIEWS_WORK)/logs) OBJECTS_DIR=$(abspath $(VIEWS_WORK)/objects) \
  REPORTS_DIR=$(abspath $(VIEWS_WORK)/reports) RESULTS_DIR=$(abspath $(VIEWS_WORK)/results) \
  VIEWS_SIGNOFF_DIR=$(abspath $(VIEWS_SIGNOFF_DIR))
VIEWS_OPENROAD_PYTHON := openroad -exit -no_init -threads 1 -python

VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/beacon_cru_$(mode)_$(corner).sdc))
VIEWS_SDC_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/sdc/$(mode)_$(corner).pass))
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/beacon_cru_func_$(corner).lib $(VIEWS_DIR)/lib/beacon_cru_func_$(corner)_early.lib)
VIEWS_MODEL_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model/$(corner).pass)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/beacon_cru_$(corner).spef)

.PHONY: views views-inputs views-pins pin-table views-faults

views: $(VIEWS_DIR)/beacon_cru.gds $(VIEWS_DIR)/beacon_cru.lef $(VIEWS_SPEF) $(VIEWS_SDC_CHECKS) $(VIEWS_MODEL_CHECKS) views-pins
	@echo "VIEWS PASS: $(VIEWS_DIR)"

views-inputs:
	@status=0; \
	for file in $(VIEWS_INPUTS); do \
	  [ -s $$file ] || { echo "MISS $$file"; status=1; }; \
	done; \
	exit $$status

# The input folders as last used: views from other folders are written again
# even where those files are older.
VIEWS_RECORD := $(VIEWS_WORK)/inputs.txt
$(VIEWS_RECORD): views-inputs
	mkdir -p $(@D)
	echo "$(abspath $(VIEWS_DATABASE_DIR)) $(abspath $(VIEWS_SIGNOFF_DIR))" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# GDS AND PARASITICS
# Copies of the flow's GDS and of sign-off's extraction, which the timing
# figures come from
$(VIEWS_DIR)/beacon_cru.gds: $(VIEWS_GDS_IN) $(VIEWS_RECORD)
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

$(VIEWS_DIR)/spef/beacon_cru_%.spef: $(VIEWS_SIGNOFF_DIR)/parasitics/%.spef $(VIEWS_RECORD)
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_WORK)/layout.done: $(VIEWS_DB) $(VIEWS_RECORD) scripts/views/layout_views.tcl
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/netlist
	rm -f $@
	$(call VIEWS_SESSION,layout_views.tcl,layout_views) VIEWS_DATABASE=$(abspath $(VIEWS_DB)) \
	  VIEWS_RAW_LEF=$(abspath $(VIEWS_WORK)/beacon_cru.raw.lef) \
	  VIEWS_NETLIST_OUT=$(abspath $(VIEWS_NETLIST)) VIEWS_PG_NETLIST_OUT=$(abspath $(VIEWS_DIR)/netlist/beacon_cru_pg.v)
	cmp $(VIEWS_NETLIST) $(VIEWS_DATABASE_DIR)/6_final.v
	grep -q "^module beacon_cru (" $(VIEWS_DIR)/netlist/beacon_cru_pg.v
	grep -q "\.VDD(VDD)" $(VIEWS_DIR)/netlist/beacon_cru_pg.v
	touch $@

$(VIEWS_NETLIST): $(VIEWS_WORK)/layout.done
	test -s $@

$(VIEWS_DIR)/beacon_cru.lef: $(VIEWS_WORK)/layout.done scripts/views/abstract_supply.py scripts/views/lef_readback.tcl
	$(VIEWS_OPENROAD_PYTHON) scripts/views/abstract_supply.py $(VIEWS_DB) $(VIEWS_WORK)/beacon_cru.raw.lef $@.partial
	$(call VIEWS_SESSION,lef_readback.tcl,lef_readback) VIEWS_LEF=$(abspath $@.partial) VIEWS_DATABASE=$(abspath $(VIEWS_DB))
	mv $@.partial $@

# PIN ORDER
# doc/pin_order.csv is committed; it must equal the table of the database.
$(VIEWS_DIR)/pin_order.csv: $(VIEWS_DB) $(VIEWS_RECORD) scripts/views/pin_table.py
	mkdir -p $(@D)
	$(VIEWS_OPENROAD_PYTHON) scripts/views/pin_table.py $(VIEWS_DB) $@.partial
	mv $@.partial $@

views-pins: $(VIEWS_DIR)/pin_order.csv
	@diff -u doc/pin_order.csv $< || { echo "FAIL doc/pin_order.csv differs from the final database: make pin-table"; exit 1; }
	@echo "doc/pin_order.csv matches the final database"

pin-table: $(VIEWS_DIR)/pin_order.csv
	cp $< doc/pin_order.csv

# STANDALONE SDC
# For each mode and corner: the mode's SDC is read as sign-off reads it and
# written again with its port budgets resolved; the standalone copy is then
# read alone on the netlist, and the two must time the same endpoints with
# the same slacks.
views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(lastword $(subst _, ,$(1)))

$(VIEWS_WORK)/sdc/%.original.tsv: $(VIEWS_NETLIST) $(VIEWS_RECORD) scripts/views/standalone_sdc.tcl scripts/views/load_netlist.tcl \
  scripts/views/corner_liberty.tcl scripts/views/endpoint_slacks.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D) $(VIEWS_DIR)/sdc
	$(call VIEWS_SESSION,standalone_sdc.tcl,sdc_$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(call VIEWS_SPEF_IN,$(call views_corner,$*))) \
	  VIEWS_MODE_SDC=$(abspath constraints/$(call views_mode,$*).sdc) \
	  VIEWS_SDC_OUT=$(abspath $(VIEWS_DIR)/sdc/beacon_cru_$*.sdc) \
	  VIEWS_MODEL_SDC_OUT=$(if $(filter func,$(call views_mode,$*)),$(abspath $(VIEWS_WORK)/sdc/$*_model.sdc)) \
	  VIEWS_SLACKS=$(abspath $@.partial)
	mv $@.partial $@

$(VIEWS_DIR)/sdc/beacon_cru_%.sdc: $(VIEWS_WORK)/sdc/%.original.tsv
	test -s $@

$(VIEWS_WORK)/sdc/func_%_model.sdc: $(VIEWS_WORK)/sdc/func_%.original.tsv
	test -s $@

$(VIEWS_WORK)/sdc/%.standalone.tsv: $(VIEWS_DIR)/sdc/beacon_cru_%.sdc scripts/views/sdc_check.tcl
	$(call VIEWS_SESSION,sdc_check.tcl,sdc_check_$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(call VIEWS_SPEF_IN,$(call views_corner,$*))) \
	  VIEWS_STANDALONE_SDC=$(abspath $<) VIEWS_SLACKS=$(abspath $@.partial)
	mv $@.partial $@

$(VIEWS_WORK)/sdc/%.pass: $(VIEWS_WORK)/sdc/%.original.tsv $(VIEWS_WORK)/sdc/%.standalone.tsv scripts/views/sdc_compare.py
	set -o pipefail; python3 scripts/views/sdc_compare.py $(word 1,$^) $(word 2,$^) $(call views_mode,$*)/$(call views_corner,$*) \
	  $(VIEWS_SIGNOFF_DIR)/report.json $(call views_mode,$*) $(call views_corner,$*) | tee $@.partial
	mv $@.partial $@

# TIMING MODEL
# Functional mode at each corner, from the final database, sign-off's
# parasitics and the standalone SDC without its driving cell
$(VIEWS_WORK)/model/%.port_timing.tsv: $(VIEWS_WORK)/sdc/func_%_model.sdc scripts/views/timing_model.tcl scripts/views/corner_liberty.tcl $(VIEWS_DB)
	mkdir -p $(@D)
	$(call VIEWS_SESSION,timing_model.tcl,timing_model_$*) VIEWS_CORNER=$* \
	  VIEWS_DATABASE=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(call VIEWS_SPEF_IN,$*)) \
	  VIEWS_MODEL_SDC=$(abspath $<) \
	  VIEWS_RAW_MODEL=$(abspath $(VIEWS_WORK)/model/$*.raw.lib) VIEWS_PORT_TIMING=$(abspath $@.partial)
	mv $@.partial $@

# The late model serves setup (read_liberty -max), the early one hold (-min)
$(VIEWS_DIR)/lib/beacon_cru_func_%.lib: $(VIEWS_WORK)/model/%.port_timing.tsv scripts/views/model_merge.py
	mkdir -p $(@D)
	set -o pipefail; python3 scripts/views/model_merge.py $(VIEWS_WORK)/model/$*.raw.lib $< \
	  $(VIEWS_WORK)/sdc/func_$*_model.sdc $@.partial $(VIEWS_DIR)/lib/beacon_cru_func_$*_early.lib | tee $(VIEWS_WORK)/model/$*.merge.txt
	mv $@.partial $@

$(VIEWS_DIR)/lib/beacon_cru_func_%_early.lib: $(VIEWS_DIR)/lib/beacon_cru_func_%.lib
	test -s $@

# MODEL AGAINST FLAT TIMING
$(VIEWS_WORK)/model/%/ports.tsv: $(VIEWS_DIR)/lib/beacon_cru_func_%.lib $(VIEWS_WORK)/sdc/func_%_model.sdc scripts/views/model_context.py
	mkdir -p $(@D)
	python3 scripts/views/model_context.py $< $(VIEWS_WORK)/sdc/func_$*_model.sdc $(VIEWS_WORK)/model/$*.port_timing.tsv $(@D)

$(VIEWS_WORK)/model/%.flat.tsv: $(VIEWS_WORK)/model/%/ports.tsv scripts/views/flat_ports.tcl scripts/views/port_slacks.tcl scripts/views/load_netlist.tcl
	$(call VIEWS_SESSION,flat_ports.tcl,flat_ports_$*) VIEWS_CORNER=$* \
	  VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(call VIEWS_SPEF_IN,$*)) \
	  VIEWS_CONTEXT_SDC=$(abspath $(VIEWS_WORK)/model/$*/flat.sdc) VIEWS_PORTS=$(abspath $<) \
	  VIEWS_PORT_SLACKS=$(abspath $@.partial)
	mv $@.partial $@

$(VIEWS_WORK)/model/%.model.tsv: $(VIEWS_WORK)/model/%/ports.tsv $(VIEWS_DIR)/beacon_cru.lef scripts/views/model_ports.tcl scripts/views/port_slacks.tcl
	$(call VIEWS_SESSION,model_ports.tcl,model_ports_$*) VIEWS_LEF=$(abspath $(VIEWS_DIR)/beacon_cru.lef) \
	  VIEWS_MODEL=$(abspath $(VIEWS_DIR)/lib/beacon_cru_func_$*.lib) VIEWS_EARLY_MODEL=$(abspath $(VIEWS_DIR)/lib/beacon_cru_func_$*_early.lib) \
	  VIEWS_WRAPPER=$(abspath $(VIEWS_WORK)/model/$*/wrapper.v) \
	  VIEWS_CONTEXT_SDC=$(abspath $(VIEWS_WORK)/model/$*/model.sdc) VIEWS_PORTS=$(abspath $<) \
	  VIEWS_PORT_SLACKS=$(abspath $@.partial)
	mv $@.partial $@

$(VIEWS_WORK)/model/%.pass: $(VIEWS_WORK)/model/%.flat.tsv $(VIEWS_WORK)/model/%.model.tsv scripts/views/model_compare.py
	set -o pipefail; python3 scripts/views/model_compare.py $(word 1,$^) $(word 2,$^) func/$* | tee $@.partial
	mv $@.partial $@

# FAILING INPUTS
# Each check must fail on a bad input: a standalone SDC with one ADC budget
# 5 ps longer, a model with one clk_q setup arc 5 ps longer, and a missing
# sign-off folder.
VIEWS_FAULTS := $(VIEWS_WORK)/faults

views-faults: $(VIEWS_WORK)/sdc/func_SS.pass $(VIEWS_WORK)/model/SS.pass
	mkdir -p $(VIEWS_FAULTS)
	python3 scripts/views/make_fault.py sdc $(VIEWS_DIR)/sdc/beacon_cru_func_SS.sdc $(VIEWS_FAULTS)/func_SS.sdc
	$(call VIEWS_SESSION,sdc_check.tcl,fault_sdc_check) VIEWS_CORNER=SS \
	  VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) VIEWS_SPEF=$(abspath $(call VIEWS_SPEF_IN,SS)) \
	  VIEWS_STANDALONE_SDC=$(abspath $(VIEWS_FAULTS)/func_SS.sdc) VIEWS_SLACKS=$(abspath $(VIEWS_FAULTS)/func_SS.standalone.tsv)
	if python3 scripts/views/sdc_compare.py $(VIEWS_WORK)/sdc/func_SS.original.tsv $(VIEWS_FAULTS)/func_SS.standalone.tsv fault/func/SS; \
	  then echo "FAIL the SDC comparison passed a bad SDC"; exit 1; fi
	python3 scripts/views/make_fault.py model $(VIEWS_DIR)/lib/beacon_cru_func_SS.lib $(VIEWS_FAULTS)/beacon_cru_func_SS.lib
	$(call VIEWS_SESSION,model_ports.tcl,fault_model_ports) VIEWS_LEF=$(abspath $(VIEWS_DIR)/beacon_cru.lef) \
	  VIEWS_MODEL=$(abspath $(VIEWS_FAULTS)/beacon_cru_func_SS.lib) VIEWS_EARLY_MODEL=$(abspath $(VIEWS_DIR)/lib/beacon_cru_func_SS_early.lib) \
	  VIEWS_WRAPPER=$(abspath $(VIEWS_WORK)/model/SS/wrapper.v) \
	  VIEWS_CONTEXT_SDC=$(abspath $(VIEWS_WORK)/model/SS/model.sdc) VIEWS_PORTS=$(abspath $(VIEWS_WORK)/model/SS/ports.tsv) \
	  VIEWS_PORT_SLACKS=$(abspath $(VIEWS_FAULTS)/SS.model.tsv)
	if python3 scripts/views/model_compare.py $(VIEWS_WORK)/model/SS.flat.tsv $(VIEWS_FAULTS)/SS.model.tsv fault/func/SS; \
	  then echo "FAIL the model comparison passed a bad model"; exit 1; fi
	if $(MAKE) --no-print-directory views VIEWS_SIGNOFF_DIR=$(VIEWS_FAULTS)/no_signoff; \
	  then echo "FAIL the views were built without sign-off's folder"; exit 1; fi
	@echo "VIEWS FAULTS: every check failed on its bad input"

VIEWS_INTERMEDIATE := $(VIEWS_SDC) $(VIEWS_MODELS) $(VIEWS_NETLIST) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_WORK)/sdc/$(mode)_$(corner),.original.tsv .standalone.tsv))) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/sdc/func_$(corner)_model.sdc \
    $(addprefix $(VIEWS_WORK)/model/$(corner),.port_timing.tsv /ports.tsv .flat.tsv .model.tsv))
.SECONDARY: $(VIEWS_INTERMEDIATE)
