# Global routing and the ECO use eight threads, detailed routing twelve and
# the other stages four.
OPENROAD_ROUTE := openroad -exit -no_init -threads 8
OPENROAD_DETAIL_ROUTE := openroad -exit -no_init -threads 12
BACKEND_COMMON := $(STAGE_COMMON) flow/scripts/backend.tcl

# Each stage also writes its run time and peak memory beside its log.
timed = /usr/bin/time -f '$(1): %e s elapsed, peak memory %M kB' -o $(LOG_DIR)/$(1).time

.PHONY: stitch cts grt route eco final gds scan-shift

stitch: place
	$(call stage,$(BUILD_DIR)/4_1_stitch.odb,$(BACKEND_COMMON) flow/scripts/stitch.tcl $(DESIGN_DIR)/stitch.tcl $(BUILD_DIR)/3_place.odb,$(call timed,4_1_stitch) $(OPENROAD) flow/scripts/stitch.tcl 2>&1 | tee $(LOG_DIR)/4_1_stitch.log)

cts: stitch
	$(call stage,$(BUILD_DIR)/4_cts.odb,$(BACKEND_COMMON) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/scan_order.tcl $(DESIGN_DIR)/cts.tcl $(BUILD_DIR)/4_1_stitch.odb,$(call timed,4_2_cts) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/4_2_cts.log)

grt: cts
	$(call stage,$(BUILD_DIR)/5_1_grt.odb,$(BACKEND_COMMON) flow/scripts/global_route.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/4_cts.odb,$(call timed,5_1_grt) xvfb-run -a $(OPENROAD_ROUTE) flow/scripts/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log)

route: grt
	$(call stage,$(BUILD_DIR)/5_route.odb,$(BACKEND_COMMON) flow/scripts/detail_route.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/5_1_grt.odb,$(call timed,5_2_route) $(OPENROAD_DETAIL_ROUTE) flow/scripts/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log)

# Timing ECO on the routed database. FINAL_SOURCE=5_3_eco takes it to the
# final stage; by default the final stage reads the detailed route.
eco: route
	$(call stage,$(BUILD_DIR)/5_3_eco.odb,$(BACKEND_COMMON) flow/scripts/eco.tcl $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/eco.tcl $(BUILD_DIR)/5_route.odb,$(call timed,5_3_eco) $(OPENROAD_ROUTE) flow/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log)

FINAL_SOURCE ?= 5_route
export FINAL_SOURCE
final: $(if $(filter 5_3_eco,$(FINAL_SOURCE)),eco,route)
	$(call stage,$(BUILD_DIR)/6_final.odb,$(BACKEND_COMMON) flow/scripts/final.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/$(FINAL_SOURCE).odb,$(call timed,6_1_final) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/6_1_final.log)

# The layer map comes from the platform's KLayout technology. Its LEF paths
# are written relative to the DEF's folder, where KLayout looks for them.
# The macros stay empty cells, since the platform has no layout for them.
GDS_CELLS := $(foreach tag,$(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' build/tech/vt.tcl 2>/dev/null | sed 's/SLVT/SL/; s/LVT/L/; s/RVT/R/'),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach gds,$(GDS_CELLS),$(subst _220121a.gds,_1x_220121a.lef,$(subst /gds/,/lef/,$(gds))))

gds: final
	$(call stage,$(BUILD_DIR)/6_final.gds,$(BUILD_DIR)/6_final.def $(GDS_CELLS),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD_DIR)/6_final.lyt --lef-files $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR) && \
	  GDS_ALLOW_EMPTY='$(shell echo $(MACROS) | tr ' ' '|')' $(call timed,6_2_gds) klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$$(realpath $(BUILD_DIR))/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(BUILD_DIR)/6_final.gds -rd tech_file=$$(realpath $(BUILD_DIR))/6_final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_2_gds.log)

# Hand-off views for chip integration, in build/DESIGN/views. They are built
# from the database, DEF and GDS that the final stage and make gds last wrote,
# and the target reruns no flow stage. Every session has one thread, and
# VIEW_JOBS of them run at a time.
include $(DESIGN_DIR)/views.mk
export VIEW_DIR := $(BUILD_DIR)/views
VIEW_JOBS ?= 3
OPENROAD_VIEWS := openroad -exit -no_init -threads 1
VIEW_INPUTS := $(STAGE_COMMON) flow/scripts/views.tcl $(DESIGN_DIR)/views.mk $(BUILD_DIR)/6_final.odb
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)_$(mode)))
PYTHON_EXE ?= python3

.PHONY: views views-files views-gds views-physical views-model-sdc views-check \
  $(addprefix views-sdc-,$(VIEW_MODES)) $(addprefix views-model-,$(VIEW_MODELS))

views:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views-files && \
	$(MAKE) --no-print-directory views-check && \
	echo "make views: $$(( $$(date +%s) - start )) s"

views-files: views-gds views-physical $(addprefix views-sdc-,$(VIEW_MODES)) $(addprefix views-model-,$(VIEW_MODELS))

views-gds:
	@mkdir -p $(VIEW_DIR)
	test -s $(BUILD_DIR)/6_final.gds
	ln -sfn ../6_final.gds $(VIEW_DIR)/$(DESIGN).gds

# LEF abstract, netlists with and without physical cells, and the SPEF
views-physical:
	@mkdir -p $(VIEW_DIR)
	$(call stage,$(VIEW_DIR)/$(DESIGN).spef,$(VIEW_INPUTS),VIEW_STEP=physical $(call timed,7_1_views_physical) $(OPENROAD_VIEWS) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_1_views_physical.log)

$(addprefix views-sdc-,$(VIEW_MODES)): views-sdc-%: views-physical
	$(call stage,$(VIEW_DIR)/$(DESIGN).$*.sdc,$(VIEW_INPUTS) $(VIEW_DIR)/$(DESIGN).spef,VIEW_STEP=sdc VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_MODE=$* $(call timed,7_2_views_sdc_$*) $(OPENROAD_VIEWS) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_2_views_sdc_$*.log)

# The models read each mode's SDC without the driving cell on the clock
# ports. write_timing_model adds that cell's delay, about 25 ps, to every arc.
# The edit is made on the line that drives all inputs, and the copy fails
# unless exactly one line changed.
views-model-sdc:
	@mkdir -p $(VIEW_DIR)
	@for mode in $(VIEW_MODES); do \
	  sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $(DESIGN_DIR)/constraints/$$mode.sdc > $(VIEW_DIR)/model.$$mode.sdc; \
	  changed=$$(diff $(DESIGN_DIR)/constraints/$$mode.sdc $(VIEW_DIR)/model.$$mode.sdc | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "model.$$mode.sdc: $$changed lines changed, 1 expected"; exit 1; fi; \
	done

$(addprefix views-model-,$(VIEW_MODELS)): views-model-%: views-physical views-model-sdc
	$(call stage,$(VIEW_DIR)/$(DESIGN)_$*.lib,$(VIEW_INPUTS) $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/model.$(lastword $(subst _, ,$*)).sdc,\
	  VIEW_STEP=model VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_MODE=$(lastword $(subst _, ,$*)) \
	  $(call timed,7_3_views_$*) $(OPENROAD_VIEWS) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_3_views_$*.log)

# Each view is read back by a second tool: the LEF and GDS by KLayout, the
# models, netlists, SPEF and SDC by OpenSTA.
views-check:
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) tests/views_layout.py $(DESIGN) $(BUILD_DIR)/6_final.def $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).gds 2>&1 | tee $(LOG_DIR)/views_layout.log
	VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_NETLIST=$(DESIGN).physical.v VIEW_DEF=$(BUILD_DIR)/6_final.def \
	  sta -no_init -no_splash -exit -threads 1 tests/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist_physical.log
	@for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_NETLIST=$(DESIGN).v VIEW_DEF=$(BUILD_DIR)/6_final.def VIEW_MODE=$$mode \
	    $(call timed,views_netlist_$$mode) sta -no_init -no_splash -exit -threads 1 tests/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist_$$mode.log || exit 1; \
	done
	@for model in $(VIEW_MODELS); do \
	  VIEW_MODEL=$$model sta -no_init -no_splash -exit -threads 1 tests/views_model.tcl 2>&1 | tee $(LOG_DIR)/views_model_$$model.log || exit 1; \
	done
	@echo "views check: every view read back"

SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_ORDER ?= $(BUILD_DIR)/reports/4_cts.scan_chains.txt
scan-shift:
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_ORDER) $(BUILD_DIR)/scan_shift

# own checks on the routed block
.PHONY: stage-gates final-checks fit-rc correlation check-cases signoff

stage-gates:
	@mkdir -p $(LOG_DIR)
	tclsh tests/stage_gates.tcl $(BUILD_DIR)/reports 2>&1 | tee $(LOG_DIR)/stage_gates.log

FINAL_DB ?= $(BUILD_DIR)/6_final.odb
final-checks:
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/final_checks.tcl 2>&1 | tee $(LOG_DIR)/final_checks.log

# Writes flow/tech/layer_rc_fit.csv, which is committed. The technology
# set-up and every stage after it then run again.
fit-rc:
	@mkdir -p $(LOG_DIR)
	FIT_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) flow/tech/fit_rc.tcl 2>&1 | tee $(LOG_DIR)/fit_rc.log

correlation:
	@mkdir -p $(LOG_DIR)
	tclsh tests/correlation.tcl 2>&1 | tee $(LOG_DIR)/correlation.log

# each check must fail on its bad input, and for the planted reason
CASE_LOG := $(LOG_DIR)/cases
check-cases:
	@mkdir -p $(CASE_LOG)
	! tclsh tests/stage_gates.tcl tests/cases/stage_gates_truncated > $(CASE_LOG)/stage_gates_truncated.log
	grep -q '^global_route 5_1_grt.timing.txt .*FAIL$$' $(CASE_LOG)/stage_gates_truncated.log
	! tclsh tests/stage_gates.tcl tests/cases/stage_gates_under_band > $(CASE_LOG)/stage_gates_under_band.log
	grep -q '^signoff core_clk setup slack .*FAIL$$' $(CASE_LOG)/stage_gates_under_band.log
	! tclsh tests/correlation.tcl tests/cases/correlation_misses > $(CASE_LOG)/correlation_misses.log
	grep -q '^endpoints beyond 50.0 ps  *3 .*FAIL$$' $(CASE_LOG)/correlation_misses.log
	grep -q '^M4 wire capacitance.*FAIL$$' $(CASE_LOG)/correlation_misses.log
	! tclsh tests/check_setup_filter.tcl tests/cases/check_setup_unconstrained/check_setup.rpt > $(CASE_LOG)/check_setup_unconstrained.log
	grep -q '^u_control.u_rewind.remaining_q\[7\]\$$_SDFFE_PN0P_/D$$' $(CASE_LOG)/check_setup_unconstrained.log
	! grep -q '/SE$$' $(CASE_LOG)/check_setup_unconstrained.log
	! $(PYTHON_EXE) tests/views_layout.py $(DESIGN) tests/cases/views_lef_truncated/$(DESIGN).def tests/cases/views_lef_truncated/$(DESIGN).lef > $(CASE_LOG)/views_lef_truncated.log
	grep -q '^LEF read .*Unexpected end of file.*FAIL$$' $(CASE_LOG)/views_lef_truncated.log
	@echo "check cases: every check failed on its bad input"

# The whole sign-off: the flow to GDS, the sign-off command, then the
# project's own checks. Every check runs even after an earlier one fails,
# and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory gds || exit 1; \
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	tests/four_state/run.sh $(BUILD_DIR)/1_synth.v build/four_state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory final-checks || failed="$$failed final-checks"; \
	$(MAKE) --no-print-directory stage-gates || failed="$$failed stage-gates"; \
	$(MAKE) --no-print-directory correlation || failed="$$failed correlation"; \
	$(MAKE) --no-print-directory check-cases || failed="$$failed check-cases"; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
