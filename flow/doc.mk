# INTEGRATION NOTES
# Pin tables, spare tables and layout pictures for the integration notes, read from each
# level's final database. The targets are phony and never name the database
# as a prerequisite, so that they can't start a stage of the flow.
DOC_LEVELS := npe_partition pawnee_npe
# Rev B shares the top's pins, so it adds a spare table and a picture only.
DOC_SPARE_LEVELS := $(DOC_LEVELS) pawnee_npe_spike_enable
PICTURE_TILE_pawnee_npe_spike_enable := 2.7
DOC_BUILD := build/doc
DOC_GENERATED := doc/generated
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TILE_npe_partition := 2.16
PICTURE_TILE_pawnee_npe := 2.7
PICTURE_WIDTH ?= 1600

.PHONY: doc-pins doc-pins-check doc-pictures $(addprefix picture-,$(DOC_SPARE_LEVELS))

define final_database
	@test -f $(LEVEL_ROOT)/$(1)/6_final.odb || { echo "$(2): FAIL, no database $(LEVEL_ROOT)/$(1)/6_final.odb"; exit 1; }
endef

# PIN TABLES
$(DOC_BUILD)/pins_%.rst: FORCE
	$(call final_database,$*,pin_table $*)
	LEVEL=$* INPUT=$(LEVEL_ROOT)/$*/6_final.odb OUTPUT_DIR=$(DOC_BUILD) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl

# SPARE TABLES
$(DOC_BUILD)/spares_%.rst: FORCE
	$(call final_database,$*,spare_table $*)
	LEVEL=$* INPUT=$(LEVEL_ROOT)/$*/6_final.odb OUTPUT_DIR=$(DOC_BUILD) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/spare_table.tcl

DOC_TABLES := $(foreach level,$(DOC_LEVELS),$(DOC_BUILD)/pins_$(level).rst) \
  $(foreach level,$(DOC_SPARE_LEVELS),$(DOC_BUILD)/spares_$(level).rst)

doc-pins: $(DOC_TABLES)
	@mkdir -p $(DOC_GENERATED)
	cp $(foreach level,$(DOC_LEVELS),$(DOC_BUILD)/pins_$(level).rst $(DOC_BUILD)/pin_positions_$(level).rst) \
	  $(foreach level,$(DOC_SPARE_LEVELS),$(DOC_BUILD)/spares_$(level).rst) $(DOC_GENERATED)/

# The committed tables against the databases in the build folder.
doc-pins-check: $(DOC_TABLES)
	@stale=0; \
	for level in $(DOC_SPARE_LEVELS); do \
	  tables="spares_$$level"; \
	  case " $(DOC_LEVELS) " in *" $$level "*) tables="pins_$$level pin_positions_$$level $$tables" ;; esac; \
	  for table in $$tables; do \
	    if ! cmp -s $(DOC_BUILD)/$$table.rst $(DOC_GENERATED)/$$table.rst; then \
	      echo "doc-pins-check: $(DOC_GENERATED)/$$table.rst differs from the database"; stale=1; \
	    fi; \
	  done; \
	done; \
	if [ $$stale -ne 0 ]; then echo "doc-pins-check: FAIL, run make doc-pins"; exit 1; fi; \
	echo "doc-pins-check: PASS, $(words $(DOC_SPARE_LEVELS)) levels"

# LAYOUT PICTURES
$(addprefix picture-,$(DOC_SPARE_LEVELS)): picture-%:
	$(call final_database,$*,picture $*)
	@mkdir -p $(LEVEL_ROOT)/$*/img
	INPUT=$(LEVEL_ROOT)/$*/6_final.odb OUTPUT=$(LEVEL_ROOT)/$*/img/$*_layout.json TILE=$(PICTURE_TILE_$*) \
	  $(OPENROAD) -python -no_splash -threads 1 -exit scripts/picture_data.py
	$(PICTURE_PYTHON) scripts/picture.py --width $(PICTURE_WIDTH) \
	  $(LEVEL_ROOT)/$*/img/$*_layout.json $(LEVEL_ROOT)/$*/img/$*_layout.png

doc-pictures: $(addprefix picture-,$(DOC_SPARE_LEVELS))
	@mkdir -p $(DOC_GENERATED)
	cp $(foreach level,$(DOC_SPARE_LEVELS),$(LEVEL_ROOT)/$(level)/img/$(level)_layout.png) $(DOC_GENERATED)/
