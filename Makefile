SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN := rru
export DESIGN_DIR := designs/$(DESIGN)
export BUILD_DIR := build/$(DESIGN)
export TECH_DIR := $(CURDIR)/build/tech
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_SDC := $(DESIGN_DIR)/constraints/flow.sdc

MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["macros"]))')
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(DESIGN_DIR)/synth.mk

OPENROAD := openroad -exit -no_init -threads 4
LOG_DIR := $(BUILD_DIR)/logs
TECH_FILES := build/tech/*.tcl build/tech/*.txt build/tech/*.mk
SDC_FILES := $(DESIGN_DIR)/constraints/*.sdc
STAGE_COMMON := flow/scripts/load.tcl $(SDC_FILES) $(TECH_FILES)

# Each stage also writes its run time and peak memory beside its log.
timed = /usr/bin/time -f '$(1): %e s elapsed, peak memory %M kB' -o $(LOG_DIR)/$(1).time

# A stage reruns only when the hash of its inputs' names and contents differs
# from the one kept beside its output. File dates are not used.
# $(call stage,OUTPUT,INPUTS,COMMAND)
define stage
@mkdir -p $(LOG_DIR); \
hash=$$( { echo $(2); cat $(2); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1) ] && [ -f $(1).hash ] && [ "$$(cat $(1).hash)" = "$$hash" ]; then \
  echo "$(1) is up to date"; \
else \
  rm -f $(1).hash; \
  echo "building $(1)"; \
  start=$$(date +%s); \
  $(3) && echo $$hash > $(1).hash && echo "$(1) took $$(( $$(date +%s) - start )) s"; \
fi
endef

.PHONY: model tech synth floorplan floorplan_init scan tap pdn place_gp place check-floorplan ci clean

tech:
	$(call stage,$(TECH_DIR)/layer_rc.tcl,flow/tech/setup.tcl $(wildcard flow/tech/layer_rc_fit.csv),tclsh flow/tech/setup.tcl $(TECH_DIR) 2>&1 | tee $(LOG_DIR)/0_tech.log)

synth: tech
	$(call stage,$(BUILD_DIR)/1_synth.v,$(SYNTH_INPUTS),$(call timed,1_synth) $(MAKE) --no-print-directory do-synth 2>&1 | tee $(LOG_DIR)/1_synth.log)

floorplan_init: synth
	$(call stage,$(BUILD_DIR)/2_1_floorplan.odb,$(STAGE_COMMON) flow/scripts/floorplan.tcl $(DESIGN_DIR)/floorplan.tcl $(DESIGN_DIR)/pins.tcl $(BUILD_DIR)/1_synth.v,$(call timed,2_1_floorplan) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log)

scan: floorplan_init
	$(call stage,$(BUILD_DIR)/2_2_scan.odb,$(STAGE_COMMON) flow/scripts/scan.tcl $(BUILD_DIR)/2_1_floorplan.odb,$(call timed,2_2_scan) $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOG_DIR)/2_2_scan.log)

tap: scan
	$(call stage,$(BUILD_DIR)/2_3_tap.odb,$(STAGE_COMMON) flow/scripts/tap.tcl $(BUILD_DIR)/2_2_scan.odb,$(call timed,2_3_tap) $(OPENROAD) flow/scripts/tap.tcl 2>&1 | tee $(LOG_DIR)/2_3_tap.log)

pdn: tap
	$(call stage,$(BUILD_DIR)/2_floorplan.odb,$(STAGE_COMMON) flow/scripts/pdn.tcl $(DESIGN_DIR)/pdn.tcl $(BUILD_DIR)/2_3_tap.odb,$(call timed,2_4_pdn) $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_4_pdn.log)

floorplan: pdn

place_gp: floorplan
	$(call stage,$(BUILD_DIR)/3_1_place_gp.odb,$(STAGE_COMMON) flow/scripts/global_place.tcl $(DESIGN_DIR)/place.tcl $(BUILD_DIR)/2_floorplan.odb,$(call timed,3_1_place_gp) $(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_place_gp.log)

place: place_gp
	$(call stage,$(BUILD_DIR)/3_place.odb,$(STAGE_COMMON) flow/scripts/place.tcl flow/scripts/images.tcl $(DESIGN_DIR)/place.tcl $(BUILD_DIR)/3_1_place_gp.odb,$(call timed,3_2_place) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOG_DIR)/3_2_place.log && IMAGE_STAGE=3_place xvfb-run -a $(OPENROAD) flow/scripts/images.tcl 2>&1 | tee $(LOG_DIR)/3_3_images.log)

CHECK_DB ?= $(BUILD_DIR)/3_1_place_gp.odb
check-floorplan: place_gp
	CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	tests/channels/run.sh build/channels
	$(MAKE) --no-print-directory place_gp
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_1_place_gp.odb --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-cases

model:
	$(MAKE) -C models

clean:
	rm -rf $(BUILD_DIR) $(TECH_DIR)

-include flow/backend.mk
-include tests/checks.mk
