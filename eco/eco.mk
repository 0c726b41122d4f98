# SPIKE ENABLE CHANGE
# Rev B of the top, made in metal on release 1.2's spare cells. Its RTL and
# bench are release 1.2's with the patches of eco/spike_enable applied to a
# copy, so that the release's own files still build the base.
SE_NAME := pawnee_npe_spike_enable
SE_DIR := $(LEVEL_ROOT)/$(SE_NAME)
SE_SRC := $(SE_DIR)/src
SE_PATCHES := $(sort $(wildcard eco/spike_enable/*.patch))
SE_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.json tb/models/*.v model/*.sv model/*.py))

.PHONY: revb-src revb-bench revb-bench-build

revb-src: $(SE_SRC)/src.stamp

$(SE_DIR)/src.hash: FORCE
	$(call write_stamp,$(SE_PATCHES) $(SE_COPIED),)

$(SE_SRC)/src.stamp: $(SE_DIR)/src.hash
	rm -rf $(SE_SRC).tmp
	mkdir -p $(SE_SRC).tmp
	cp --parents $(SE_COPIED) $(SE_SRC).tmp/
	for patch in $(SE_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(SE_SRC).tmp < $$patch || exit 1; \
	done
	cp $< $(SE_SRC).tmp/src.stamp
	rm -rf $(SE_SRC)
	mv $(SE_SRC).tmp $(SE_SRC)

# REV B BENCH
# As make bench, on the patched copy.
SE_TB_BUILD := $(SE_DIR)/tb
SE_TB_BIN := $(SE_TB_BUILD)/obj/pawnee_npe_tb

revb-bench-build: $(SE_TB_BIN)

$(SE_TB_BIN): $(SE_SRC)/src.stamp
	@mkdir -p $(SE_TB_BUILD)
	cd $(SE_SRC) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module pawnee_npe_tb -Mdir $(abspath $(SE_TB_BUILD))/obj -o pawnee_npe_tb \
	  rtl/npe_pkg.sv $$(ls rtl/*.sv | grep -v npe_pkg.sv) tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
	  tb/models/icg_model.v model/npe_model_pkg.sv tb/pawnee_npe_tb.sv > $(abspath $(SE_TB_BUILD))/build.log 2>&1 \
	  || (tail -40 $(SE_TB_BUILD)/build.log; exit 1)

revb-bench: $(SE_TB_BIN)
	@status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(SE_SRC)/tb/runs.json"))))' > $(SE_TB_BUILD)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log="$(SE_TB_BUILD)/$$name.log"; \
	  $(SE_TB_BIN) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) > "$$log" 2>&1; \
	  last=$$(grep -v -E '^(- |FIGURE )' "$$log" | tail -1); \
	  echo "$$name: $$last"; \
	  grep -q '^BENCH FAIL' "$$log" && grep '^BENCH FAIL' "$$log"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$$log"; then status=1; fi; \
	done < $(SE_TB_BUILD)/runs.txt; \
	exit $$status

# REV B SYNTHESIS
# The equivalence reference of the change, synthesized as the base's top is.
SE_JSON := eco/spike_enable/design.json
SE_RTL = $(call json_field,$(SE_JSON),files)
SE_ENV = $(subst LEVEL_DIR=$(TOP_DIR),LEVEL_DIR=$(SE_DIR),$(TOP_ENV))

.PHONY: synth-$(SE_NAME)
synth-$(SE_NAME): $(SE_DIR)/1_synth.v

$(SE_DIR)/1_synth.stamp: $(SE_SRC)/src.stamp $(TECH_SETUP) FORCE
	$(call write_stamp,$(SE_JSON) $(SE_RTL) flow/synth.tcl flow/synth_pawnee_npe.tcl $(TECH_SETUP),$(ABC_DELAY_PS) $(CLOCK_GATE_MIN_FLOPS))

$(SE_DIR)/1_synth.v: $(SE_DIR)/1_synth.stamp
	$(call run_stage,1_synth,$(SE_ENV) RTL_FILES="$(SE_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) $(YOSYS) -c flow/synth_pawnee_npe.tcl)
	@cat $(SE_DIR)/reports/synth_summary.txt

# BASE CHECK
# The rebuilt base must equal release 1.2 on both levels before the patch is
# applied: each final DEF against its digest from release 1.2.
SE_BASE_DEFS := $(TOP_DIR)/6_final.def $(LEVEL_ROOT)/npe_partition/6_final.def

$(SE_DIR)/base.txt: $(TOP_DIR)/6_final.odb eco/spike_enable/base.sha256
	@mkdir -p $(@D)
	@if sha256sum --strict -c eco/spike_enable/base.sha256 > $@.tmp 2>&1; then \
	  cat $@.tmp; mv $@.tmp $@; echo "base: PASS, both levels equal release 1.2"; \
	else cat $@.tmp; rm -f $@.tmp; echo "CHECK FAILED base: the rebuilt base differs from release 1.2"; exit 1; fi

# PATCH
# The patch is mapped onto the base's free spares and connected in metal.
# A spare must lie within SPARE_REACH_UM of the point its gate is placed
# near, and a flop within LEAF_REACH_UM of its clock leaf's driver, whose latency on
# placement estimates lies within LATENCY_WINDOW_PS of the clock of its
# bus's first spine stage. No changed net may have wires on SE_HELD_LAYERS.
SPARE_REACH_UM ?= 150
LEAF_REACH_UM ?= 50
LATENCY_WINDOW_PS ?= 25
FORM_PENALTY_UM ?= 10
SE_HELD_LAYERS ?= M6 M7 M8 M9
SE_ROUTE_LAYERS ?= M2 M5
SE_PATCH_ENV = $(SE_ENV) PATCH=eco/spike_enable/patch.tcl SPARE_REACH_UM=$(SPARE_REACH_UM) \
  LEAF_REACH_UM=$(LEAF_REACH_UM) LATENCY_WINDOW_PS=$(LATENCY_WINDOW_PS) FORM_PENALTY_UM=$(FORM_PENALTY_UM) \
  HELD_LAYERS="$(SE_HELD_LAYERS)"

.PHONY: patch-$(SE_NAME) route-$(SE_NAME) final-$(SE_NAME) eco-spares-refusal

patch-$(SE_NAME): $(SE_DIR)/5_1_patch.odb
route-$(SE_NAME): $(SE_DIR)/5_2_route.odb
final-$(SE_NAME): $(SE_DIR)/6_final.odb

# Rev B's synthesis, sign-off's equivalence reference, comes first, so the
# stage builds it from a clean build folder too.
$(SE_DIR)/5_1_patch.stamp: $(SE_DIR)/base.txt $(SE_DIR)/1_synth.v FORCE
	$(call write_stamp,$(TOP_DIR)/6_final.odb $(TOP_OPENROAD_INPUTS) eco/spike_enable/patch.tcl flow/eco_spares.tcl,$(SPARE_REACH_UM) $(LEAF_REACH_UM) $(LATENCY_WINDOW_PS) $(FORM_PENALTY_UM) $(SE_HELD_LAYERS))

# The flops that the query chose must be those that the change's sign-off
# lists as joining the clock tree.
$(SE_DIR)/5_1_patch.odb: $(SE_DIR)/5_1_patch.stamp
	$(call run_stage,5_1_patch,$(SE_PATCH_ENV) CORNERS=slow INPUT=$(TOP_DIR)/6_final.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_spares.tcl)
	@mapped=$$(awk '$$3 ~ /^DFF/ {print $$2}' $(SE_DIR)/reports/eco_patch.map | sort | tr '\n' ' '); \
	listed=$$($(PYTHON) -c 'import tomllib; print(" ".join(sorted(tomllib.load(open("signoff/$(SE_NAME).toml", "rb"))["frozen"]["except"])))'); \
	if [ "$$mapped" != "$$listed " ]; then rm -f $@; \
	  echo "CHECK FAILED patch: the flops mapped ($$mapped) are not those of the frozen except list ($$listed)"; exit 1; fi

# The mapping must refuse a patch that the spares can't serve: eleven muxes at
# the decoder, where clusters sp2 to sp6 hold ten within reach.
eco-spares-refusal: $(SE_DIR)/base.txt
	@mkdir -p $(SE_DIR)/refusal
	@if $(subst LEVEL_DIR=$(SE_DIR),LEVEL_DIR=$(SE_DIR)/refusal,$(SE_PATCH_ENV)) PATCH=eco/spike_enable/refusal.tcl \
	    CORNERS=slow INPUT=$(TOP_DIR)/6_final.odb OUTPUT=$(SE_DIR)/refusal/refusal.odb \
	    $(OPENROAD) -no_init -no_splash -exit flow/eco_spares.tcl > $(SE_DIR)/refusal/refusal.log 2>&1; then \
	  echo "CHECK FAILED eco-spares-refusal: the mapping accepted a patch beyond the spares"; exit 1; fi
	@grep 'CHECK FAILED eco_patch: gate .* the nearest free one, spare_sp[0-9]*_[a-z0-9]*_[0-9]* in cluster sp[0-9]*, is' \
	  $(SE_DIR)/refusal/refusal.log || { tail -5 $(SE_DIR)/refusal/refusal.log; \
	  echo "CHECK FAILED eco-spares-refusal: the mapping failed without naming the spare and cluster"; exit 1; }
	@echo "eco-spares-refusal: PASS, the mapping refused the patch and named the spare and its cluster"

# The nets that the patch reads, found on the base's final netlist.
.PHONY: find-nets-$(SE_NAME)
find-nets-$(SE_NAME): $(SE_DIR)/base.txt
	$(PYTHON) eco/spike_enable/find_nets.py $(TOP_DIR)/6_final.v $(wildcard $(TECH_DIR)/lib/asap7sc7p5t_*_SS_*.lib) \
	  | tee $(SE_DIR)/reports/find_nets.txt

# HELD ROUTE
# Only the nets that the patch changed are routed, on SE_ROUTE_LAYERS, with
# every other wire held as special wiring in a scratch session, and their
# wires are written back into the patched database. A held net that the
# router's report names against a changed net is released and routed with
# them in the next try, up to SE_ROUTE_RETRIES more tries.
SE_ROUTE_RETRIES ?= 2
# A try that a held wire blocks does not improve over its passes (one short
# on M2 stayed for 64), so a try stops after 24 and the next one starts.
SE_ROUTE_ITERATIONS ?= 24

$(SE_DIR)/5_2_route.stamp: $(SE_DIR)/5_1_patch.odb FORCE
	$(call write_stamp,$< $(SE_DIR)/reports/eco_patch.nets $(TOP_OPENROAD_INPUTS) flow/eco_route_held.py flow/eco_route_scratch.py flow/net_connect.py flow/eco_route_blockers.tcl,$(SE_ROUTE_LAYERS) $(SE_ROUTE_ITERATIONS) $(SE_ROUTE_RETRIES))

$(SE_DIR)/5_2_route.odb: $(SE_DIR)/5_2_route.stamp
	@mkdir -p $(@D)/logs
	@rm -f $@ $(SE_DIR)/5_2_route_try*.odb
	@cp $(SE_DIR)/reports/eco_patch.nets $(SE_DIR)/reports/route_nets.txt
	@input=$(SE_DIR)/5_1_patch.odb; \
	for try in $$(seq 0 $(SE_ROUTE_RETRIES)); do \
	  echo "== 5_2_route_$$try $(@D)"; \
	  start=$$(date +%s); \
	  $(SE_ENV) CORNERS=slow INPUT=$$input HELD_NETS=$(SE_DIR)/reports/route_nets.txt HELD_LAYERS="$(SE_ROUTE_LAYERS)" \
	    OUTPUT=$@ ROUTE_ITERATIONS=$(SE_ROUTE_ITERATIONS) OPENROAD=$(OPENROAD) \
	    $(OPENROAD) -python -no_init -no_splash -exit flow/eco_route_held.py > $(@D)/logs/5_2_route_$$try.log 2>&1; \
	  status=$$?; \
	  echo "5_2_route_$$try $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt; \
	  if [ $$status -eq 0 ] && [ -f $@ ]; then cat $(SE_DIR)/reports/route_held_summary.txt; exit 0; fi; \
	  grep 'CHECK FAILED route_held: the route ended with [0-9]* router violations' $(@D)/logs/5_2_route_$$try.log \
	    || { tail -20 $(@D)/logs/5_2_route_$$try.log; exit 1; }; \
	  [ $$try -lt $(SE_ROUTE_RETRIES) ] || break; \
	  INPUT=$$input DRC_REPORT=$(SE_DIR)/reports/route_held_drc.rpt NETS=$(SE_DIR)/reports/route_nets.txt \
	    OUTPUT=$(SE_DIR)/5_2_route_try$$((try + 1)).odb $(OPENROAD) -no_init -no_splash -exit flow/eco_route_blockers.tcl \
	    2>&1 | tee $(@D)/logs/5_2_blockers_$$try.log | grep 'route_blockers' || exit 1; \
	  input=$(SE_DIR)/5_2_route_try$$((try + 1)).odb; \
	done; \
	echo "CHECK FAILED route: violations remain after $(SE_ROUTE_RETRIES) more tries"; exit 1

# FILL AND FINAL
# The base's fill stays: the fill stage must find no gap, which the frozen
# check confirms. The final stage writes the database, DEF, netlist and GDS
# as the base's does.
fill-$(SE_NAME): $(SE_DIR)/5_3_fill.odb
.PHONY: fill-$(SE_NAME)

$(SE_DIR)/5_3_fill.stamp: $(SE_DIR)/5_2_route.odb FORCE
	$(call write_stamp,$< $(TOP_OPENROAD_INPUTS) flow/fill.tcl,)

$(SE_DIR)/5_3_fill.odb: $(SE_DIR)/5_3_fill.stamp
	$(call run_stage,5_3_fill,$(SE_ENV) CORNERS=slow INPUT=$(SE_DIR)/5_2_route.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/fill.tcl)
	@grep -h "fill: " $(SE_DIR)/logs/5_3_fill.log

$(SE_DIR)/6_final.stamp: $(SE_DIR)/5_3_fill.odb $(PARTITION_GDS) FORCE
	$(call write_stamp,$< $(PARTITION_GDS) $(TOP_OPENROAD_INPUTS) flow/final.tcl flow/checks.tcl flow/stream.py,)

$(SE_DIR)/6_final.odb: $(SE_DIR)/6_final.stamp
	$(call run_stage,6_final,$(SE_ENV) CORNERS="slow typical fast" INPUT=$(SE_DIR)/5_3_fill.odb OUTPUT=$@ \
	  KLAYOUT=$(KLAYOUT) $(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

$(SE_DIR)/6_final.gds $(SE_DIR)/6_final.v: $(SE_DIR)/6_final.odb

# PATHS OF THE CHANGE
# The worst link and write paths on the base and on the patched top, at the
# slow corner for setup and the fast one for hold, on each one's sign-off
# extraction.
SE_BITS = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/$(SE_NAME).toml", "rb"))["frozen"]["except"]))')

.PHONY: paths-$(SE_NAME)
paths-$(SE_NAME):
	@mkdir -p $(SE_DIR)/reports
	@for corner in slow fast; do \
	  spef=$$(case $$corner in slow) echo SS ;; fast) echo FF ;; esac); \
	  $(SE_ENV) LEVEL_DIR=$(SE_DIR)/paths CORNERS=$$corner INPUT=$(TOP_DIR)/6_final.odb \
	    SPEF=build/signoff/pawnee_npe/parasitics/$$spef.spef BITS="" OUTPUT=$(SE_DIR)/reports/paths_base_$$spef.txt \
	    $(OPENROAD) -no_init -no_splash -exit eco/spike_enable/paths.tcl > $(SE_DIR)/reports/paths_base_$$spef.log 2>&1 \
	    || { tail -5 $(SE_DIR)/reports/paths_base_$$spef.log; exit 1; }; \
	  $(SE_ENV) LEVEL_DIR=$(SE_DIR)/paths CORNERS=$$corner INPUT=$(SE_DIR)/6_final.odb \
	    SPEF=build/signoff/$(SE_NAME)/parasitics/$$spef.spef BITS="$(SE_BITS)" OUTPUT=$(SE_DIR)/reports/paths_patched_$$spef.txt \
	    $(OPENROAD) -no_init -no_splash -exit eco/spike_enable/paths.tcl > $(SE_DIR)/reports/paths_patched_$$spef.log 2>&1 \
	    || { tail -5 $(SE_DIR)/reports/paths_patched_$$spef.log; exit 1; }; \
	done
	@echo "paths: PASS, $(SE_DIR)/reports/paths_{base,patched}_{SS,FF}.txt"
