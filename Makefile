# pawnee-npe build
SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include tb/tb.mk
-include model/model.mk
-include tests/unit/unit.mk
-include scripts/signoff.mk
-include flow/doc.mk
-include eco/eco.mk

.PHONY: help test ci early

help:
	@echo "make test      bench, unit benches and model tests"
	@echo "make ci        what CI runs"
	@echo "make model     Murphi model check of the slot pipeline"

test: bench unit model-test

ci:
	bash .ci/run

# FLOORPLAN AND SCAN TARGETS
# The placed partition, which is what CI builds. make signoff holds the final
# databases of every level to the same targets.
.PHONY: check-targets
check-targets: build/npe_partition/4_place.odb
	TECH_SETUP=$(TECH_SETUP) LEVEL=npe_partition INPUT=$< openroad -exit -no_splash scripts/check_targets.tcl
