# TOP LEVEL
# The engine with its eight partitions, built on the partition's abstract
# views. Included after flow/flow.mk, whose settings and macros it uses.
TOP_JSON ?= design.json
TOP_DIR := $(LEVEL_ROOT)/pawnee_npe
TOP_TECH_SETUP := flow/tech_pawnee_npe.tcl
TOP_RTL = $(call json_field,$(TOP_JSON),files)
TOP_SDC = $(call json_field,$(TOP_JSON),flow sdc)
TOP_ENV = TECH_SETUP=$(TOP_TECH_SETUP) LEVEL_TECH_SETUP=$(TECH_SETUP) ABSTRACT_DIR=$(ABSTRACT_DIR) \
  TOP=pawnee_npe LEVEL_DIR=$(TOP_DIR) THREADS=$(THREADS) FLOW_SDC=$(firstword $(TOP_SDC))
TOP_GRT_ADJUSTMENTS ?= M2-M7 0.25
TOP_OPENROAD_INPUTS = $(TECH_SETUP) $(TOP_TECH_SETUP) $(PARTITION_VIEWS) flow/load.tcl flow/layers.tcl $(TOP_SDC) \
  /opt/signoff/sdc.tcl flow/scan.tcl flow/scan_pawnee_npe.tcl

# PARTITION VIEWS
# From the partition's final database once it exists, else from its latest
# database with placed pins. The GDS comes only with the final database.
ABSTRACT_DIR := $(LEVEL_ROOT)/abstract
PARTITION_FINAL := $(LEVEL_ROOT)/npe_partition/6_final.odb
PARTITION_DB ?= $(or $(wildcard $(PARTITION_FINAL)),$(lastword $(sort $(wildcard $(LEVEL_ROOT)/npe_partition/[4-5]_*.odb))))
PARTITION_SDC ?= constraints/npe_partition.sdc
PARTITION_CORNERS := slow typical fast
PARTITION_VIEWS := $(ABSTRACT_DIR)/npe_partition.lef \
  $(foreach corner,$(PARTITION_CORNERS),$(ABSTRACT_DIR)/npe_partition_$(corner).lib)
PARTITION_GDS := $(ABSTRACT_DIR)/npe_partition.gds
ABSTRACT_ENV = TECH_SETUP=$(TECH_SETUP) TOP=npe_partition LEVEL_DIR=$(ABSTRACT_DIR) THREADS=$(THREADS) \
  PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)

.PHONY: abstract synth-pawnee_npe floorplan-pawnee_npe pdn-pawnee_npe place-pawnee_npe early-pawnee_npe \
  cts-pawnee_npe grt-pawnee_npe fill-pawnee_npe route-pawnee_npe eco-pawnee_npe final-pawnee_npe ir-pawnee_npe
abstract: $(PARTITION_VIEWS)

$(ABSTRACT_DIR)/abstract.stamp: $(TECH_SETUP) FORCE
	$(if $(PARTITION_DB),,$(error no partition database with placed pins under $(LEVEL_ROOT)/npe_partition))
	$(call write_stamp,$(PARTITION_DB) $(PARTITION_SDC) flow/abstract.tcl flow/load.tcl $(TECH_SETUP),$(PARTITION_DB))

$(ABSTRACT_DIR)/npe_partition.lef: $(ABSTRACT_DIR)/abstract.stamp
	$(call run_stage,abstract_lef,$(ABSTRACT_ENV) VIEW=lef CORNERS=slow OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl)

# Each corner in a session of its own.
$(ABSTRACT_DIR)/npe_partition_%.lib: $(ABSTRACT_DIR)/abstract.stamp
	$(call run_stage,abstract_$*,$(ABSTRACT_ENV) VIEW=$* CORNERS=$* OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl)

# The layout is the partition's own final GDS, copied beside its other views.
$(PARTITION_GDS): $(ABSTRACT_DIR)/abstract.stamp
	$(if $(filter $(PARTITION_FINAL),$(PARTITION_DB)),,$(error the partition has no final database, so no GDS to merge))
	cp $(basename $(PARTITION_FINAL)).gds $@.tmp
	mv $@.tmp $@

# STAGES
synth-pawnee_npe: $(TOP_DIR)/1_synth.v
floorplan-pawnee_npe: $(TOP_DIR)/2_floorplan.odb
pdn-pawnee_npe: $(TOP_DIR)/3_pdn.odb
place-pawnee_npe: $(TOP_DIR)/4_place.odb
cts-pawnee_npe: $(TOP_DIR)/5_1_cts.odb
grt-pawnee_npe: $(TOP_DIR)/5_2_grt.odb
fill-pawnee_npe: $(TOP_DIR)/5_3_fill.odb
route-pawnee_npe: $(TOP_DIR)/5_4_route.odb
eco-pawnee_npe: $(TOP_DIR)/5_5_eco.odb
final-pawnee_npe: $(TOP_DIR)/6_final.odb
ir-pawnee_npe: $(TOP_DIR)/reports/ir_summary.txt

$(TOP_DIR)/1_synth.stamp: $(TECH_SETUP) FORCE
	$(call write_stamp,$(TOP_JSON) $(TOP_RTL) flow/synth.tcl flow/synth_pawnee_npe.tcl $(TECH_SETUP),$(ABC_DELAY_PS) $(CLOCK_GATE_MIN_FLOPS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	$(call run_stage,1_synth,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) $(YOSYS) -c flow/synth_pawnee_npe.tcl)
	@cat $(TOP_DIR)/reports/synth_summary.txt

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(PARTITION_VIEWS) FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/floorplan.tcl flow/floorplan_pawnee_npe.tcl,)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/1_synth.v OUTPUT=$@ \
	  FLOORPLAN_SCRIPT=flow/floorplan_pawnee_npe.tcl $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl)

$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/pdn.tcl flow/pdn_pawnee_npe.tcl,)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(call run_stage,3_pdn,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/2_floorplan.odb OUTPUT=$@ \
	  PDN_SCRIPT=flow/pdn_pawnee_npe.tcl $(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl)

$(TOP_DIR)/4_global_place.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/global_place.tcl flow/spares.tcl flow/pins_pawnee_npe.tcl,$(PLACE_DENSITY))

$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/4_global_place.stamp
	$(call run_stage,4_global_place,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/3_pdn.odb OUTPUT=$@ \
	  PINS_SCRIPT=flow/pins_pawnee_npe.tcl PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(OPENROAD) -no_init -no_splash -exit flow/global_place.tcl)

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/4_global_place.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/place_pawnee_npe.tcl flow/checks.tcl,$(SETUP_MARGIN))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp
	$(call run_stage,4_place,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/4_global_place.odb OUTPUT=$@ \
	  SETUP_MARGIN=$(SETUP_MARGIN) $(OPENROAD) -no_init -no_splash -exit flow/place_pawnee_npe.tcl)
	@cat $(TOP_DIR)/reports/place_summary.txt

# The tree runs to the partitions' clock pins, balanced against the
# partition's insertion delay from its slow view.
$(TOP_DIR)/5_1_cts.stamp: $(TOP_DIR)/4_place.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/cts_pawnee_npe.tcl flow/checks.tcl flow/endpoints.tcl,$(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(CTS_ROOT_BUFFER))

$(TOP_DIR)/5_1_cts.odb: $(TOP_DIR)/5_1_cts.stamp
	$(call run_stage,5_1_cts,$(TOP_ENV) CORNERS="slow fast" INPUT=$(TOP_DIR)/4_place.odb OUTPUT=$@ \
	  CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  $(OPENROAD) -no_init -no_splash -exit flow/cts_pawnee_npe.tcl)
	@cat $(TOP_DIR)/reports/cts_summary.txt

$(TOP_DIR)/5_2_grt.stamp: $(TOP_DIR)/5_1_cts.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/global_route.tcl flow/checks.tcl flow/endpoints.tcl,$(GRT_SETUP_MARGIN) $(HOLD_MARGIN) $(TOP_GRT_ADJUSTMENTS))

$(TOP_DIR)/5_2_grt.odb: $(TOP_DIR)/5_2_grt.stamp
	$(call run_stage,5_2_grt,$(TOP_ENV) CORNERS="slow fast" INPUT=$(TOP_DIR)/5_1_cts.odb OUTPUT=$@ \
	  GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/global_route.tcl)
	@cat $(TOP_DIR)/reports/grt_summary.txt

$(TOP_DIR)/5_3_fill.stamp: $(TOP_DIR)/5_2_grt.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/fill.tcl,)

$(TOP_DIR)/5_3_fill.odb: $(TOP_DIR)/5_3_fill.stamp
	$(call run_stage,5_3_fill,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/5_2_grt.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/fill.tcl)

$(TOP_DIR)/5_4_route.stamp: $(TOP_DIR)/5_3_fill.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/detail_route.tcl,$(ROUTE_ITERATIONS))

$(TOP_DIR)/5_4_route.odb: $(TOP_DIR)/5_4_route.stamp
	$(call run_stage,5_4_route,$(TOP_ENV) CORNERS=slow INPUT=$(TOP_DIR)/5_3_fill.odb OUTPUT=$@ \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) -no_init -no_splash -exit flow/detail_route.tcl)
	@cat $(TOP_DIR)/reports/route_summary.txt

# The pins over their slew, capacitance or fanout limit on sign-off's own
# extraction of the routed database are mended, and the touched nets routed
# again. Sign-off extracts the database in a run of its parasitics check
# alone, which must pass. Each round judges the database of the round before
# on a new extraction, so a repair that a reroute undoes is seen. The stage
# fails with pins still over after ECO_ROUNDS repairs, or with a route that
# ends with violations after ECO_ROUTE_RETRIES new routes. With nothing over,
# the first round writes the routed database unchanged.
ECO_ROUNDS ?= 3
ECO_ROUTE_RETRIES ?= 2
TOP_ECO_SIGNOFF := $(TOP_DIR)/eco_signoff

$(TOP_DIR)/5_5_eco.stamp: $(TOP_DIR)/5_4_route.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/eco.tcl flow/eco_repair.tcl signoff/pawnee_npe.toml signoff/pawnee_npe.limits.toml,$(ROUTE_ITERATIONS) $(TOP_GRT_ADJUSTMENTS) $(ECO_ROUNDS) $(ECO_ROUTE_RETRIES))

$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_5_eco.stamp
	@mkdir -p $(@D)/logs
	@rm -rf $@ $(TOP_DIR)/5_5_eco_round*.odb $(TOP_DIR)/eco_failed.odb $(TOP_DIR)/eco_round*_resume.odb $(TOP_DIR)/reports/eco_* $(TOP_ECO_SIGNOFF)
	@input=$(TOP_DIR)/5_4_route.odb; \
	for round in $$(seq $$(( $(ECO_ROUNDS) + 1 ))); do \
	  echo "== 5_5_extract_$$round $(@D)"; \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/pawnee_npe.toml --only parasitics -D odb=$$input --out $(TOP_ECO_SIGNOFF)/round$$round \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee $(@D)/logs/5_5_extract_$$round.log > /dev/null \
	    || { tail -30 $(@D)/logs/5_5_extract_$$round.log; exit 1; }; \
	  echo "5_5_extract_$$round $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt; \
	  echo "== 5_5_eco_$$round $(@D)"; \
	  start=$$(date +%s); \
	  $(TOP_ENV) CORNERS="slow typical fast" INPUT=$$input OUTPUT=$@ ROUND_OUTPUT=$(TOP_DIR)/5_5_eco_round$$round.odb \
	    ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
	    PARASITICS=$(TOP_ECO_SIGNOFF)/round$$round/parasitics ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 \
	    | tee $(@D)/logs/5_5_eco_$$round.log > /dev/null || { tail -30 $(@D)/logs/5_5_eco_$$round.log; exit 1; }; \
	  echo "5_5_eco_$$round $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt; \
	  cat $(TOP_DIR)/reports/eco_round$${round}_summary.txt; \
	  if [ -f $@ ]; then exit 0; fi; \
	  input=$(TOP_DIR)/5_5_eco_round$$round.odb; \
	  [ -f $$input ] || { echo "CHECK FAILED eco: round $$round wrote no database"; exit 1; }; \
	done; \
	echo "CHECK FAILED eco: no verdict after round $$round"; exit 1

# HELD-WIRE ROUTE
# Routes the nets listed in HELD_NETS (one odb name a line, pins already
# connected, no wires) of HELD_INPUT on HELD_LAYERS and writes HELD_OUTPUT,
# in which every other net keeps its wires, vias and special wiring. The
# route runs in a scratch session from the DEF where every other net is
# special, and the changed nets' wires are encoded back into the input
# database. Reports go to HELD_DIR/reports.
HELD_LAYERS ?= M2 M6
HELD_DIR ?= $(patsubst %/,%,$(dir $(HELD_OUTPUT)))

.PHONY: route-held
route-held:
	$(if $(and $(HELD_INPUT),$(HELD_NETS),$(HELD_OUTPUT)),,$(error route-held needs HELD_INPUT, HELD_NETS and HELD_OUTPUT))
	@mkdir -p $(HELD_DIR)/logs
	@start=$$(date +%s); \
	$(TOP_ENV) LEVEL_DIR=$(HELD_DIR) INPUT=$(HELD_INPUT) HELD_NETS=$(HELD_NETS) HELD_LAYERS="$(HELD_LAYERS)" \
	  OUTPUT=$(HELD_OUTPUT) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -python -no_init -no_splash -exit flow/eco_route_held.py 2>&1 \
	  | tee $(HELD_DIR)/logs/route_held.log > /dev/null || { tail -30 $(HELD_DIR)/logs/route_held.log; exit 1; }; \
	echo "route_held $$(( $$(date +%s) - start )) s" | tee -a $(HELD_DIR)/logs/times.txt
	@cat $(HELD_DIR)/reports/route_held_summary.txt

# The GDS merges the partition's own layout into its eight instances.
$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_5_eco.odb $(PARTITION_GDS) FORCE
	$(call write_stamp,$< $(PARTITION_GDS) $(TOP_OPENROAD_INPUTS) flow/final.tcl flow/checks.tcl flow/stream.py,)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	$(call run_stage,6_final,$(TOP_ENV) CORNERS="slow typical fast" INPUT=$(TOP_DIR)/5_5_eco.odb OUTPUT=$@ \
	  KLAYOUT=$(KLAYOUT) $(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

$(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# Static drop of the top's grid, fed at the bumps of the sign-off
# configuration. Each partition draws the power of its own sign-off run, or
# the plan's 45 mW before that run exists.
PARTITION_REPORT := build/signoff/npe_partition/report.json
PARTITION_MW = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(PARTITION_REPORT) 2>/dev/null || echo 45)

$(TOP_DIR)/reports/ir_summary.txt: $(TOP_DIR)/6_final.odb flow/ir_pawnee_npe.tcl signoff/pawnee_npe.toml
	$(call run_stage,ir,$(TOP_ENV) CORNERS=typical INPUT=$< PARTITION_MW=$(PARTITION_MW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/ir_pawnee_npe.tcl)

# Constraints of the placed top, as CI judges them.
early-pawnee_npe: $(TOP_DIR)/4_place.odb
	$(SIGNOFF) run signoff/pawnee_npe.toml --early $<

# LAYOUT PICTURE
.PHONY: image-pawnee_npe
image-pawnee_npe: $(TOP_DIR)/img/pawnee_npe_final.png

$(TOP_DIR)/img/pawnee_npe_final.png: $(TOP_DIR)/6_final.gds flow/image.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd gds_file=$< -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd out_file=$@ -rd width=1200 -r flow/image.py
