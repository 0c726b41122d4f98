SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# LEVELS
# Each level has designs/LEVEL.json and flow/{floorplan,pdn,pins}_LEVEL.tcl.
# A level's outputs go to $(LEVEL_ROOT)/LEVEL.
LEVELS ?= npe_partition
LEVEL_ROOT ?= build
TECH_DIR ?= build/tech
TECH_SETUP := $(TECH_DIR)/tech.tcl

# SETTINGS
THREADS ?= 8
SYNTH_VTS ?= LVT RVT SLVT
ABC_DELAY_PS ?= 1000
CLOCK_GATE_MIN_FLOPS ?= 4
PLACE_DENSITY ?= 0.70
# Setup margins by checkpoint, from the slack lost to the next checkpoint on
# route 4's functional endpoints, without the scan-enable pins (90th
# percentile: placement to tree 25.0 ps, tree to global route 18.7 ps,
# global route to extraction 17.7 ps; runs/npe_partition_margins.rst).
# Hold keeps 20 ps at the tree and global route, above the losses after them
# (90th percentile 14.1 and 3.3 ps on route 7), since the flat timing of both
# levels reads a partition's hold a few ps worse than its own run does.
SETUP_MARGIN ?= 30
CTS_SETUP_MARGIN ?= 30
GRT_SETUP_MARGIN ?= 25
HOLD_MARGIN ?= 20
CTS_ROOT_BUFFER ?= BUFx12f
GRT_ADJUSTMENTS ?= M2-M6 0.25
ROUTE_ITERATIONS ?= 64
CORRELATION_ENDPOINTS ?= 1000
CORRELATION_BOUND_PS ?= 15
CORRELATION_TARGET_PCT ?= 90
SCAN_CHAINS ?= 4

# The hash of a stage's inputs and settings. The stamp file is rewritten only
# when the hash changes, so a stage reruns on new content and never on a date.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's tool run, logged and timed.
define run_stage
	@mkdir -p $(@D)/logs
	@echo "== $(1) $(@D)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(@D)/logs/$(1).log > /dev/null \
	  || { tail -30 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt
endef

json_field = $(shell $(PYTHON) -c 'import json,sys; v=json.load(open(sys.argv[1])); [v := v[k] for k in sys.argv[2:]]; print(" ".join(v) if isinstance(v, list) else v)' $(1) $(2))

.PHONY: tech FORCE
FORCE:

# TECHNOLOGY
tech: $(TECH_SETUP)

$(TECH_DIR)/tech.stamp: FORCE
	$(call write_stamp,flow/tech_setup.py,$(SYNTH_VTS) $(FLOW_HOME))

$(TECH_SETUP): $(TECH_DIR)/tech.stamp
	$(PYTHON) flow/tech_setup.py --out $(TECH_DIR) --synth-vts "$(SYNTH_VTS)"

# STAGES OF A LEVEL
define level_rules
$(1)_DIR := $(LEVEL_ROOT)/$(1)
$(1)_JSON ?= designs/$(1).json
$(1)_TOP = $$(call json_field,$$($(1)_JSON),top)
$(1)_RTL = $$(call json_field,$$($(1)_JSON),files)
$(1)_SDC = $$(call json_field,$$($(1)_JSON),flow sdc)
$(1)_FLOORPLAN ?= flow/floorplan_$(1).tcl
$(1)_PDN ?= flow/pdn_$(1).tcl
$(1)_PINS ?= flow/pins_$(1).tcl
$(1)_ENV = TECH_SETUP=$(TECH_SETUP) TOP=$$($(1)_TOP) LEVEL_DIR=$$($(1)_DIR) \
  THREADS=$(THREADS) FLOW_SDC=$$(firstword $$($(1)_SDC))
$(1)_OPENROAD_INPUTS = $(TECH_SETUP) $(TECH_DIR)/rc.tcl flow/load.tcl flow/layers.tcl $$($(1)_SDC) /opt/signoff/sdc.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) early-$(1) cts-$(1) grt-$(1) route-$(1) \
  fill-$(1) final-$(1) correlate-$(1) correlate-short-$(1) margins-$(1) image-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1): $$($(1)_DIR)/3_pdn.odb
place-$(1): $$($(1)_DIR)/4_place.odb
cts-$(1): $$($(1)_DIR)/5_1_cts.odb
grt-$(1): $$($(1)_DIR)/5_2_grt.odb
fill-$(1): $$($(1)_DIR)/5_3_fill.odb
route-$(1): $$($(1)_DIR)/5_4_route.odb
final-$(1): $$($(1)_DIR)/6_final.odb
image-$(1): $$($(1)_DIR)/img/$(1)_final.png

$$($(1)_DIR)/1_synth.stamp: $(TECH_SETUP) FORCE
	$$(call write_stamp,$$($(1)_JSON) $$($(1)_RTL) flow/synth.tcl $(TECH_SETUP),$(ABC_DELAY_PS) $(CLOCK_GATE_MIN_FLOPS))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	$$(call run_stage,1_synth,$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) $(YOSYS) -c flow/synth.tcl)
	@cat $$($(1)_DIR)/reports/synth_summary.txt

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/floorplan.tcl flow/scan.tcl $$($(1)_FLOORPLAN),)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$(call run_stage,2_floorplan,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/1_synth.v OUTPUT=$$@ \
	  FLOORPLAN_SCRIPT=$$($(1)_FLOORPLAN) $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl)

$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/pdn.tcl $$($(1)_PDN),)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	$$(call run_stage,3_pdn,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/2_floorplan.odb OUTPUT=$$@ \
	  PDN_SCRIPT=$$($(1)_PDN) $(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl)

$$($(1)_DIR)/4_global_place.stamp: $$($(1)_DIR)/3_pdn.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/global_place.tcl flow/spares.tcl $$($(1)_PINS),$(PLACE_DENSITY))

$$($(1)_DIR)/4_global_place.odb: $$($(1)_DIR)/4_global_place.stamp
	$$(call run_stage,4_global_place,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/3_pdn.odb OUTPUT=$$@ \
	  PINS_SCRIPT=$$($(1)_PINS) PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(OPENROAD) -no_init -no_splash -exit flow/global_place.tcl)

$$($(1)_DIR)/4_place.stamp: $$($(1)_DIR)/4_global_place.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/place.tcl flow/checks.tcl flow/scan.tcl flow/endpoints.tcl,$(SETUP_MARGIN) $(SCAN_CHAINS))

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.stamp
	$$(call run_stage,4_place,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/4_global_place.odb OUTPUT=$$@ \
	  SETUP_MARGIN=$(SETUP_MARGIN) SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)
	@cat $$($(1)_DIR)/reports/place_summary.txt

# Hold is repaired at both corners from the tree on.
$$($(1)_DIR)/5_1_cts.stamp: $$($(1)_DIR)/4_place.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/cts.tcl flow/checks.tcl flow/endpoints.tcl,$(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(CTS_ROOT_BUFFER))

$$($(1)_DIR)/5_1_cts.odb: $$($(1)_DIR)/5_1_cts.stamp
	$$(call run_stage,5_1_cts,$$($(1)_ENV) CORNERS="slow fast" INPUT=$$($(1)_DIR)/4_place.odb OUTPUT=$$@ \
	  CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  $(OPENROAD) -no_init -no_splash -exit flow/cts.tcl)
	@cat $$($(1)_DIR)/reports/cts_summary.txt

$$($(1)_DIR)/5_2_grt.stamp: $$($(1)_DIR)/5_1_cts.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/global_route.tcl flow/checks.tcl flow/endpoints.tcl,$(GRT_SETUP_MARGIN) $(HOLD_MARGIN) $(GRT_ADJUSTMENTS))

$$($(1)_DIR)/5_2_grt.odb: $$($(1)_DIR)/5_2_grt.stamp
	$$(call run_stage,5_2_grt,$$($(1)_ENV) CORNERS="slow fast" INPUT=$$($(1)_DIR)/5_1_cts.odb OUTPUT=$$@ \
	  GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/global_route.tcl)
	@cat $$($(1)_DIR)/reports/grt_summary.txt

# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' M1 shapes.
$$($(1)_DIR)/5_3_fill.stamp: $$($(1)_DIR)/5_2_grt.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/fill.tcl,)

$$($(1)_DIR)/5_3_fill.odb: $$($(1)_DIR)/5_3_fill.stamp
	$$(call run_stage,5_3_fill,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/5_2_grt.odb OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/fill.tcl)

$$($(1)_DIR)/5_4_route.stamp: $$($(1)_DIR)/5_3_fill.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/detail_route.tcl,$(ROUTE_ITERATIONS))

$$($(1)_DIR)/5_4_route.odb: $$($(1)_DIR)/5_4_route.stamp
	$$(call run_stage,5_4_route,$$($(1)_ENV) CORNERS=slow INPUT=$$($(1)_DIR)/5_3_fill.odb OUTPUT=$$@ \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) -no_init -no_splash -exit flow/detail_route.tcl)
	@cat $$($(1)_DIR)/reports/route_summary.txt

# The final stage writes the DEF, netlist, SPEF and GDS beside the database.
$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/5_4_route.odb FORCE
	$$(call write_stamp,$$< $$($(1)_OPENROAD_INPUTS) flow/final.tcl flow/checks.tcl flow/stream.py,)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	$$(call run_stage,6_final,$$($(1)_ENV) CORNERS="slow typical fast" INPUT=$$($(1)_DIR)/5_4_route.odb OUTPUT=$$@ \
	  KLAYOUT=$(KLAYOUT) $(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

$$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.v: $$($(1)_DIR)/6_final.odb

# Setup slack of the routed level, extracted, against the estimate saved at
# global route. The figure is written whatever it is, and the target fails
# below the specification's share. The run loads the global-route stage's
# corners, because the port budgets are referred to the register nearest the
# mean clock arrival over the loaded corners, and the slow corner alone picks
# another register, whose clock arrives 14 ps later at SS on route 4.
$$($(1)_DIR)/reports/correlation_endpoints.txt: $$($(1)_DIR)/5_4_route.odb flow/correlate.tcl
	$$(call run_stage,correlate,$$($(1)_ENV) CORNERS="slow fast" INPUT=$$($(1)_DIR)/5_4_route.odb \
	  ESTIMATE=$$($(1)_DIR)/reports/grt_endpoints.txt ENDPOINTS=$(CORRELATION_ENDPOINTS) \
	  BOUND_PS=$(CORRELATION_BOUND_PS) $(OPENROAD) -no_init -no_splash -exit flow/correlate.tcl)

correlate-$(1): $$($(1)_DIR)/reports/correlation_endpoints.txt
	@cat $$($(1)_DIR)/reports/correlation.txt
	@awk '/^within_pct/ { exit !($$$$2 >= $(CORRELATION_TARGET_PCT)) }' $$($(1)_DIR)/reports/correlation.txt \
	  || { echo "correlation: under $(CORRELATION_TARGET_PCT)% of the endpoints within $(CORRELATION_BOUND_PS) ps"; exit 1; }

# The same correlation against the global-route estimate with the nets under
# 5 um estimated from their Steiner tree (flow/short_nets.tcl). The flow's
# estimate is unchanged; the reports go to short_nets/ of the level.
$$($(1)_DIR)/short_nets/grt_endpoints.txt: $$($(1)_DIR)/5_2_grt.odb flow/short_nets.tcl flow/endpoints.tcl
	$$(call run_stage,short_nets,$$($(1)_ENV) CORNERS="slow fast" INPUT=$$($(1)_DIR)/5_2_grt.odb \
	  OUT_DIR=$$($(1)_DIR)/short_nets SPAN_UM=5 $(OPENROAD) -no_init -no_splash -exit flow/short_nets.tcl)
	cmp -s $$($(1)_DIR)/short_nets/grt_guides_endpoints.txt $$($(1)_DIR)/reports/grt_endpoints.txt \
	  || { echo "short_nets: the saved guides do not give the stage's own table"; rm -f $$@; exit 1; }

$$($(1)_DIR)/short_nets/reports/correlation_endpoints.txt: $$($(1)_DIR)/5_4_route.odb \
    $$($(1)_DIR)/short_nets/grt_endpoints.txt flow/correlate.tcl
	$$(call run_stage,correlate,$$($(1)_ENV) LEVEL_DIR=$$($(1)_DIR)/short_nets CORNERS="slow fast" \
	  INPUT=$$($(1)_DIR)/5_4_route.odb ESTIMATE=$$($(1)_DIR)/short_nets/grt_endpoints.txt \
	  ENDPOINTS=$(CORRELATION_ENDPOINTS) BOUND_PS=$(CORRELATION_BOUND_PS) $(OPENROAD) -no_init -no_splash -exit flow/correlate.tcl)

correlate-short-$(1): $$($(1)_DIR)/short_nets/reports/correlation_endpoints.txt
	@cat $$($(1)_DIR)/short_nets/reports/correlation.txt

# Slack lost from each checkpoint to the next, which sets the stage margins.
margins-$(1): $$($(1)_DIR)/reports/correlation_endpoints.txt flow/margins.tcl
	tclsh flow/margins.tcl $$($(1)_DIR)/reports $(CORRELATION_ENDPOINTS) $(SETUP_MARGIN) $(CTS_SETUP_MARGIN) $(GRT_SETUP_MARGIN) \
	  $(HOLD_MARGIN)

$$($(1)_DIR)/img/$(1)_final.png: $$($(1)_DIR)/6_final.gds flow/image.py
	@mkdir -p $$(@D)
	$(KLAYOUT) -zz -rd gds_file=$$< -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd out_file=$$@ -rd width=1200 -r flow/image.py

# Constraints and taps of the placed level, as CI judges them.
early-$(1): $$($(1)_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $$<
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
