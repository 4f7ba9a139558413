SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model       ordering models (rumur), outside CI"
	@echo "make part-place  partition through global placement"
	@echo "make top-place   top through global placement"
	@echo "make part-final  partition to GDS"
	@echo "make top-final   top to GDS"
	@echo "make signoff     every level to GDS, the sign-off runs and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"

# FLOW STAGES
-include flow/flow.mk
-include flow/top.mk

# SIGN-OFF AND HAND-OFF
-include flow/signoff.mk

# ORDERING MODELS
model:
	bash model/run_models.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_checks.sh

.PHONY: help model ci
