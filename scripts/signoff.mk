# SIGN-OFF
# Every step runs even after an earlier one failed, so that each result is
# printed, and make fails at the end if any step did.

SIGNOFF ?= signoff
SIGNOFF_CHECKS_DIR := build/checks/signoff
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIGNOFF_TECH := $(or $(TECH_SETUP),build/tech/tech.tcl)
SIGNOFF_JOBS ?= 8
SE := pawnee_npe_spike_enable
SIGNOFF_STEPS := build-npe_partition correlation margins build-pawnee_npe run-npe_partition run-pawnee_npe \
  scan-npe_partition scan-pawnee_npe targets-npe_partition targets-pawnee_npe targets-refusal xcheck vt-npe_partition vt-pawnee_npe utilization \
  flat-timing ir-total clock-tree \
  build-$(SE) eco-spares-refusal run-$(SE) paths-$(SE) scan-$(SE) targets-$(SE) xshift-$(SE) xcheck-$(SE) vt-$(SE) flat-timing-$(SE) ir-total-$(SE) clock-tree-$(SE)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_CHECKS_DIR)
	@mkdir -p $(SIGNOFF_CHECKS_DIR)
	@failed=0; opened=0; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_CHECKS_DIR)/$$step.log; \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  if $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory signoff-$$step > $$log 2>&1; then verdict=pass; \
	  elif grep -q '^OPEN, listed in signoff/pending' $$log; then verdict=open; opened=$$((opened + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  line=$$(grep -E ': (PASS|FAIL)|^SIGNOFF ' $$log | tail -n 1); \
	  [ -n "$$line" ] || line=$$(grep -F '***' $$log | tail -n 1); \
	  printf '%-20s %-5s %6d s  %s\n' $$step $$verdict $$(( $$(date +%s) - start )) "$$line" | tee -a $(SIGNOFF_CHECKS_DIR)/summary.txt; \
	done; \
	echo; echo "SUMMARY"; cat $(SIGNOFF_CHECKS_DIR)/summary.txt; \
	echo "logs in $(SIGNOFF_CHECKS_DIR)"; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL, $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi; \
	if [ $$opened -ne 0 ]; then echo "make signoff: OPEN, $$opened of $(words $(SIGNOFF_STEPS)) steps fail only on items listed in signoff/pending"; exit 0; fi; \
	echo "make signoff: PASS, all $(words $(SIGNOFF_STEPS)) steps"

# CORRELATION AND STAGE MARGINS OF THE PARTITION
# The correlation step fails under the specification's share, and counts as
# open only while rc_correlation stands in signoff/pending.
signoff-correlation:
	@if $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory correlate-npe_partition; then \
	  echo "correlation: PASS, $$(awk '/^within_pct/ {print $$2}' build/npe_partition/reports/correlation.txt)% of the endpoints within $(CORRELATION_BOUND_PS) ps"; \
	elif [ -f build/npe_partition/reports/correlation.txt ] && grep -q '^rc_correlation ' signoff/pending; then \
	  echo "correlation: FAIL, $$(awk '/^within_pct/ {print $$2}' build/npe_partition/reports/correlation.txt)% of the endpoints within $(CORRELATION_BOUND_PS) ps"; \
	  echo "OPEN, listed in signoff/pending as rc_correlation"; exit 1; \
	else exit 1; fi

signoff-margins:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory margins-npe_partition

# LEVELS TO GDS
signoff-build-npe_partition:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) final-npe_partition
	@test -f build/npe_partition/6_final.gds || { echo "build npe_partition: FAIL, no build/npe_partition/6_final.gds"; exit 1; }
	@echo "build npe_partition: PASS, build/npe_partition/6_final.gds"

# This step fails until the top's flow has its final stage.
signoff-build-pawnee_npe:
	@$(MAKE) -f $(SIGNOFF_MAKEFILE) -n final-pawnee_npe > /dev/null 2>&1 || { echo "build pawnee_npe: FAIL, the flow has no make target final-pawnee_npe yet"; exit 1; }
	$(MAKE) -f $(SIGNOFF_MAKEFILE) final-pawnee_npe
	@test -f build/pawnee_npe/6_final.gds || { echo "build pawnee_npe: FAIL, no build/pawnee_npe/6_final.gds"; exit 1; }
	@echo "build pawnee_npe: PASS, build/pawnee_npe/6_final.gds"

# The spike enable change, on the base just built.
signoff-build-$(SE):
	$(MAKE) -f $(SIGNOFF_MAKEFILE) final-$(SE)
	@test -f build/$(SE)/6_final.gds || { echo "build $(SE): FAIL, no build/$(SE)/6_final.gds"; exit 1; }
	@test -f build/$(SE)/1_synth.v || { echo "build $(SE): FAIL, no rev B synthesis build/$(SE)/1_synth.v"; exit 1; }
	@echo "build $(SE): PASS, build/$(SE)/6_final.gds"

signoff-eco-spares-refusal:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory eco-spares-refusal

signoff-paths-$(SE):
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory paths-$(SE)

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0, so the verdict line is what counts.
signoff-run-npe_partition signoff-run-pawnee_npe signoff-run-$(SE): signoff-run-%:
	@mkdir -p $(SIGNOFF_CHECKS_DIR)
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) | tee $(SIGNOFF_CHECKS_DIR)/$*.verdict
	@tail -n 1 $(SIGNOFF_CHECKS_DIR)/$*.verdict | grep -q '^SIGNOFF PASS'

# OWN CHECKS
signoff-scan-npe_partition:
	TECH_SETUP=$(SIGNOFF_TECH) LEVEL=npe_partition INPUT=build/signoff/npe_partition/layout/final.v \
	  bash scripts/scan_shift.sh

signoff-scan-pawnee_npe:
	TECH_SETUP=$(SIGNOFF_TECH) LEVEL=pawnee_npe INPUT=build/signoff/pawnee_npe/layout/final.v \
	  PARTITION_INPUT=build/signoff/npe_partition/layout/final.v bash scripts/scan_shift.sh

# Floorplan, pin and scan targets on each level's final database.
signoff-targets-npe_partition signoff-targets-pawnee_npe: signoff-targets-%:
	TECH_SETUP=$(SIGNOFF_TECH) LEVEL=$* INPUT=build/$*/6_final.odb openroad -exit -no_splash scripts/check_targets.tcl

signoff-targets-$(SE):
	TECH_SETUP=$(SIGNOFF_TECH) LEVEL=pawnee_npe INPUT=build/$(SE)/6_final.odb openroad -exit -no_splash scripts/check_targets.tcl

# The target check must refuse a copy of the final top with one stream pin
# on the south edge.
TARGETS_REFUSAL_DIR := build/checks/targets_refusal
TARGETS_REFUSAL_PORT := spk_data[0]
.PHONY: targets-refusal
signoff-targets-refusal: targets-refusal

targets-refusal:
	@mkdir -p $(TARGETS_REFUSAL_DIR)
	INPUT=build/pawnee_npe/6_final.odb OUTPUT=$(TARGETS_REFUSAL_DIR)/pawnee_npe.odb PORT='$(TARGETS_REFUSAL_PORT)' \
	  openroad -exit -no_splash scripts/targets_refusal.tcl
	@if TECH_SETUP=$(SIGNOFF_TECH) LEVEL=pawnee_npe INPUT=$(TARGETS_REFUSAL_DIR)/pawnee_npe.odb \
	  openroad -exit -no_splash scripts/check_targets.tcl > $(TARGETS_REFUSAL_DIR)/check.log 2>&1; then \
	  echo "targets-refusal: FAIL, the check passed a top with $(TARGETS_REFUSAL_PORT) on the south edge"; exit 1; fi
	@grep -F 'pins: $(TARGETS_REFUSAL_PORT) is on the south side, expected north' $(TARGETS_REFUSAL_DIR)/check.log \
	  || { echo "targets-refusal: FAIL, the check failed without naming $(TARGETS_REFUSAL_PORT)"; cat $(TARGETS_REFUSAL_DIR)/check.log; exit 1; }
	@echo "targets-refusal: PASS, the check refuses $(TARGETS_REFUSAL_PORT) on the south edge"

signoff-xcheck:
	bash scripts/xcheck.sh

signoff-scan-$(SE):
	TECH_SETUP=$(SIGNOFF_TECH) LEVEL=pawnee_npe INPUT=build/signoff/$(SE)/layout/final.v \
	  PARTITION_INPUT=build/signoff/npe_partition/layout/final.v SCAN_DIR=build/checks/scan/$(SE) bash scripts/scan_shift.sh

# Four-state shift and capture of the patched top: the enable bits at one
# from the shift's first edge, and the captures behind them known.
signoff-xshift-$(SE):
	TECH_SETUP=$(SIGNOFF_TECH) INPUT=build/signoff/$(SE)/layout/final.v PARTITION_LEF=build/abstract/npe_partition.lef \
	  XSHIFT_DIR=build/checks/xshift/$(SE) bash scripts/xshift.sh

signoff-xcheck-$(SE):
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory revb-src
	RTL_DIR=build/$(SE)/src/rtl XCHECK_DIR=build/checks/xcheck_$(SE) bash scripts/xcheck.sh

signoff-vt-$(SE):
	LEVEL=pawnee_npe INPUT=build/$(SE)/6_final.odb openroad -exit -no_splash scripts/vt_mix.tcl

signoff-flat-timing-$(SE):
	TECH_SETUP=$(SIGNOFF_TECH) TOP_OUT=build/signoff/$(SE) FLAT_DIR=build/checks/flat_timing_$(SE) \
	  sta -no_splash -exit scripts/flat_timing.tcl

signoff-ir-total-$(SE):
	python3 scripts/ir_total.py --partition build/signoff/npe_partition/report.json --top build/signoff/$(SE)/report.json

signoff-clock-tree-$(SE):
	TECH_SETUP=$(SIGNOFF_TECH) LEVELS=pawnee_npe TOP_OUT=build/signoff/$(SE) TREE_DIR=build/checks/clock_tree_$(SE) \
	  openroad -exit -no_splash scripts/clock_tree.tcl

signoff-vt-npe_partition signoff-vt-pawnee_npe: signoff-vt-%:
	LEVEL=$* INPUT=build/$*/6_final.odb openroad -exit -no_splash scripts/vt_mix.tcl

signoff-utilization:
	INPUT=build/npe_partition/6_final.odb openroad -exit -no_splash scripts/utilization.tcl

signoff-flat-timing:
	TECH_SETUP=$(SIGNOFF_TECH) sta -no_splash -exit scripts/flat_timing.tcl

signoff-ir-total:
	python3 scripts/ir_total.py --partition build/signoff/npe_partition/report.json --top build/signoff/pawnee_npe/report.json

signoff-clock-tree:
	TECH_SETUP=$(SIGNOFF_TECH) openroad -exit -no_splash scripts/clock_tree.tcl
