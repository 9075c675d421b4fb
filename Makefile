# Parula-CTI build: `make` rebuilds every result from the checkout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PROJECT_ROOT := $(abspath .)
SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/common/common.mk
include flow/common/platform.mk
include flow/engine/engine.mk
-include flow/top/top.mk
include flow/checks/checks.mk

.PHONY: all
all: $(ALL_TARGETS)

# Sign-off: both levels from the checkout to GDS, signoff on each, then the
# project's own checks. The top is built on the routed engine's views. Every
# part runs before the target fails.
SIGNOFF_CORES ?= 8
ENGINE_FINAL_VIEWS := ENGINE_ABSTRACT_SOURCE=build/cti_engine/final.odb

.PHONY: signoff handoff
signoff:
	$(MAKE) $(ENGINE_FINAL_VIEWS) engine-synth engine-gds engine-abstract
	$(MAKE) $(ENGINE_FINAL_VIEWS) top-synth top-gds top-rules
	status=0; \
	signoff run signoff/cti_engine.toml -j $(SIGNOFF_CORES) --out build/signoff/cti_engine || status=1; \
	signoff run signoff/cti_top.toml -j $(SIGNOFF_CORES) --out build/signoff/cti_top || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Hand-off views for chip integration: GDS, LEF, Liberty per corner,
# netlist, SPEF and SDC of both levels
HANDOFF := build/handoff
HANDOFF_VIEW = env PLATFORM_DIR=$(PROJECT_ROOT)/build/platform/asap7_$(2) LEVEL=cti_$(2) INPUT_ODB=build/cti_$(2)/final.odb \
  VIEW=$(1) OUTPUT=$(3) SDC_FILE=constraints/cti_$(2)_func.sdc $(4) \
  $(OPENROAD) -threads 4 flow/common/handoff.tcl > $(3).log 2>&1 || { tail $(3).log; exit 1; }

handoff:
	$(MAKE) $(ENGINE_FINAL_VIEWS) engine-gds engine-abstract top-gds
	@mkdir -p $(HANDOFF)
	cp build/cti_engine/final.gds $(HANDOFF)/cti_engine.gds
	cp build/cti_top/final.gds $(HANDOFF)/cti_top.gds
	cp constraints/*.sdc $(HANDOFF)/
	# The engine's views are those that the top was built on
	cp build/cti_engine/abstract/cti_engine.lef $(HANDOFF)/cti_engine.lef
	for corner in SS TT FF; do cp build/cti_engine/abstract/cti_engine_$$corner.lib $(HANDOFF)/; done
	$(call HANDOFF_VIEW,lef,top,$(HANDOFF)/cti_top.lef)
	for level in engine top; do \
	  $(call HANDOFF_VIEW,netlist,$$level,$(HANDOFF)/cti_$$level.v) ; \
	  $(call HANDOFF_VIEW,spef,$$level,$(HANDOFF)/cti_$$level.spef) ; \
	done
	for corner in SS TT FF; do \
	  $(call HANDOFF_VIEW,$$corner,top,$(HANDOFF)/cti_top_$$corner.lib,BLOCK_LIBERTY=build/cti_engine/abstract/cti_engine_CORNER.lib) ; \
	done
