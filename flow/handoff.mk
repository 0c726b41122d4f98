# HAND-OFF VIEWS
# Views of both levels for their users, built from the final databases and
# the sign-off outputs into $(HANDOFF_DIR). Included after flow/top.mk, whose
# partition views and settings it uses. The top's views are those of rev B,
# release 1.2's layout with the spike enable made in metal; HANDOFF_TOP=base
# gives release 1.2's own.
HANDOFF_DIR := $(LEVEL_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := npe_partition pawnee_npe
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOP ?= spike_enable
HANDOFF_SRC_npe_partition := $(LEVEL_ROOT)/npe_partition
HANDOFF_SRC_pawnee_npe := $(if $(filter base,$(HANDOFF_TOP)),$(TOP_DIR),$(LEVEL_ROOT)/pawnee_npe_spike_enable)
SIGNOFF_OUT_npe_partition ?= build/signoff/npe_partition
SIGNOFF_OUT_pawnee_npe ?= $(if $(filter base,$(HANDOFF_TOP)),build/signoff/pawnee_npe,build/signoff/pawnee_npe_spike_enable)
HANDOFF_KIT_MACROS = $(call json_field,designs/npe_partition.json,macros)

HANDOFF_ENV_npe_partition = TECH_SETUP=$(TECH_SETUP)
HANDOFF_ENV_pawnee_npe = TECH_SETUP=$(TOP_TECH_SETUP) LEVEL_TECH_SETUP=$(TECH_SETUP) ABSTRACT_DIR=$(ABSTRACT_DIR)
HANDOFF_TECH_npe_partition = $(TECH_SETUP)
HANDOFF_TECH_pawnee_npe = $(TECH_SETUP) $(TOP_TECH_SETUP) $(PARTITION_VIEWS)

# A tool run, logged under the work folder and timed.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs
	@start=$$(date +%s); \
	$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/logs/times.txt
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
endef

.PHONY: handoff

# LEVEL VIEWS
# The stamp names the sign-off outputs, so that views from another folder
# are built again even when its files are older.
define handoff_level
$(HANDOFF_WORK)/$(1).signoff.stamp: FORCE
	$$(call write_stamp,$(SIGNOFF_OUT_$(1))/report.json,$(SIGNOFF_OUT_$(1)))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SRC_$(1))/6_final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SRC_$(1))/6_final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_SRC_$(1))/6_final.odb flow/handoff_views.tcl $(HANDOFF_TECH_$(1))
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1)_netlist,$(HANDOFF_ENV_$(1)) LEVEL=$(1) VIEW=netlist INPUT=$$< OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff_views.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(SIGNOFF_OUT_$(1))/parasitics/%.spef $(HANDOFF_WORK)/$(1).signoff.stamp
	$$(handoff_copy)

# Liberty first, since the LEF's check compares its pins with them.
$(HANDOFF_WORK)/$(1).readback: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff_readback.tcl $(TECH_SETUP)
	$$(call handoff_run,$(1)_liberty_readback,LEVEL=$(1) VIEW=liberty PINS=$(HANDOFF_WORK)/$(1).pins \
	  LIBS="$$(filter %.lib,$$^)" sta -no_splash -exit flow/handoff_readback.tcl)
	$$(call handoff_run,$(1)_lef_readback,TECH_SETUP=$(TECH_SETUP) LEVEL=$(1) VIEW=lef PINS=$(HANDOFF_WORK)/$(1).pins \
	  LEF=$(HANDOFF_DIR)/$(1)/$(1).lef $(OPENROAD) -no_init -no_splash -exit flow/handoff_readback.tcl)
	cat $(HANDOFF_WORK)/logs/$(1)_liberty_readback.log $(HANDOFF_WORK)/logs/$(1)_lef_readback.log > $$@.tmp
	mv $$@.tmp $$@
endef

# STANDALONE CONSTRAINTS
# A mode at a corner: written with every budget resolved, then timed alone
# against the slacks of the mode's own constraints.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SRC_$(1))/6_final.odb $(SIGNOFF_OUT_$(1))/parasitics/$(3).spef \
  $(HANDOFF_WORK)/$(1).signoff.stamp constraints/$(1)_$(2).sdc constraints/$(1).sdc /opt/signoff/sdc.tcl \
  flow/handoff_sdc.tcl $(HANDOFF_TECH_$(1))
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1)_$(2)_$(3),$(HANDOFF_ENV_$(1)) LEVEL=$(1) SDC_MODE=$(2) CORNER=$(3) INPUT=$$< \
	  SPEF=$(SIGNOFF_OUT_$(1))/parasitics/$(3).spef SIGNOFF_LIBERTY=$(SIGNOFF_OUT_$(1))/liberty \
	  OUTPUT=$$@ SLACK_TABLE=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slacks \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff_sdc.tcl)
	$$(call handoff_run,$(1)_$(2)_$(3)_readback,$(HANDOFF_ENV_$(1)) LEVEL=$(1) SDC_MODE=$(2) CORNER=$(3) INPUT=$$< \
	  SPEF=$(SIGNOFF_OUT_$(1))/parasitics/$(3).spef SIGNOFF_LIBERTY=$(SIGNOFF_OUT_$(1))/liberty \
	  OUTPUT=$$@ SLACK_TABLE=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slacks \
	  READBACK=1 $(OPENROAD) -no_init -no_splash -exit flow/handoff_sdc.tcl)
	@grep '^handoff_sdc: PASS' $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_readback.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# PARTITION LEF AND LIBERTY
# The views that the top was built and signed off with.
$(HANDOFF_DIR)/npe_partition/npe_partition.lef: $(ABSTRACT_DIR)/npe_partition.lef
	$(handoff_copy)

$(HANDOFF_DIR)/npe_partition/npe_partition_SS.lib: $(ABSTRACT_DIR)/npe_partition_slow.lib
	$(handoff_copy)

$(HANDOFF_DIR)/npe_partition/npe_partition_TT.lib: $(ABSTRACT_DIR)/npe_partition_typical.lib
	$(handoff_copy)

$(HANDOFF_DIR)/npe_partition/npe_partition_FF.lib: $(ABSTRACT_DIR)/npe_partition_fast.lib
	$(handoff_copy)

# TOP LEF AND LIBERTY
# Each corner in a session of its own, on sign-off's extraction.
$(HANDOFF_DIR)/pawnee_npe/pawnee_npe.lef: $(HANDOFF_SRC_pawnee_npe)/6_final.odb flow/handoff_views.tcl $(HANDOFF_TECH_pawnee_npe)
	@mkdir -p $(@D)
	$(call handoff_run,pawnee_npe_lef,$(HANDOFF_ENV_pawnee_npe) LEVEL=pawnee_npe VIEW=lef INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff_views.tcl)

$(HANDOFF_DIR)/pawnee_npe/pawnee_npe_%.lib: $(HANDOFF_SRC_pawnee_npe)/6_final.odb $(SIGNOFF_OUT_pawnee_npe)/parasitics/%.spef \
  $(HANDOFF_WORK)/pawnee_npe.signoff.stamp constraints/pawnee_npe.sdc /opt/signoff/sdc.tcl flow/handoff_views.tcl \
  $(HANDOFF_TECH_pawnee_npe)
	@mkdir -p $(@D)
	$(call handoff_run,pawnee_npe_$*,$(HANDOFF_ENV_pawnee_npe) LEVEL=pawnee_npe VIEW=$* INPUT=$< \
	  SPEF=$(SIGNOFF_OUT_pawnee_npe)/parasitics/$*.spef WORK_DIR=$(HANDOFF_WORK) OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff_views.tcl)

# MERGED LAYOUT
$(HANDOFF_WORK)/gds.txt: $(HANDOFF_DIR)/npe_partition/npe_partition.gds $(HANDOFF_DIR)/pawnee_npe/pawnee_npe.gds \
  $(HANDOFF_SRC_pawnee_npe)/6_final.def flow/handoff_gds.py
	$(call handoff_run,gds,$(KLAYOUT) -zz -rd partition_gds=$(word 1,$^) -rd top_gds=$(word 2,$^) \
	  -rd top_def=$(word 3,$^) -rd "empty_ok=$(HANDOFF_KIT_MACROS)" -rd report=$@ -r flow/handoff_gds.py)

# SUMMARY
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))) \
  $(HANDOFF_WORK)/$(level).readback $(HANDOFF_WORK)/$(level).signoff.stamp)

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/gds.txt flow/handoff_readme.py
	$(PYTHON) flow/handoff_readme.py --handoff $(HANDOFF_DIR) \
	  --signoff $(SIGNOFF_OUT_npe_partition) $(SIGNOFF_OUT_pawnee_npe) --out $@

handoff: $(HANDOFF_DIR)/README.txt
	@cat $(HANDOFF_DIR)/README.txt
