SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Runs repeat only with a pinned thread count, and yosys-abc hangs on a long TMPDIR.
# Synthesis through placement run on FRONT_CORES, the clock tree on
# BACK_CORES, routing and the final stage on ROUTE_CORES, the ECO stage on
# ECO_CORES, and each stage's hash holds its own count. Detailed routing is
# most of a pass (four and a half hours on eight threads for the first route).
FRONT_CORES := 4
BACK_CORES ?= 8
ROUTE_CORES ?= 12
ECO_CORES ?= 12
export TMPDIR := /tmp

FLOW_BUILD := $(CURDIR)/build/flow
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ordesa_mce/base
STAMPS := $(FLOW_BUILD)/stamps

# Arguments that change a result go into every stage's hash.
FLOW_ARGS := BANK_FENCES=$(or $(BANK_FENCES),0)
FLOW_ARGS += $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
ORFS_ANY := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) $(FLOW_ARGS)
ORFS := $(ORFS_ANY) NUM_CORES=$(FRONT_CORES)
ORFS_BACK := $(ORFS_ANY) NUM_CORES=$(BACK_CORES)
ORFS_ROUTE := $(ORFS_ANY) NUM_CORES=$(ROUTE_CORES)
ORFS_ECO := $(ORFS_ANY) NUM_CORES=$(ECO_CORES)

# The RTL files by name and content; design.json's bench entries leave the
# netlist as it is.
DESIGN_FILES := $(or $(VERILOG_FILES),$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + (d["inc"] or [])))' 2>/dev/null))
# The flow reads its constraints from flow.sdc, so the sign-off's mode files
# (func.sdc, shift.sdc) leave the layout as it is.
FLOW_SDC := $(addprefix constraints/,flow.sdc clocks.sdc ports.sdc pose.sdc ring.sdc scan.sdc crossings.sdc config.sdc)
SYNTH_INPUTS := $(DESIGN_FILES) flow/config.mk flow/synth.tcl flow/outline.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/config.mk flow/pins.tcl flow/tracks.tcl \
	flow/routing.tcl flow/macros.tcl flow/fences.tcl flow/rows.tcl flow/regions.tcl flow/region_check.tcl flow/pdn.tcl flow/grid_check.tcl \
	flow/scan_replace.tcl
PLACE_INPUTS := $(STAMPS)/floorplan flow/backend.mk flow/global_place_pre.tcl flow/global_place.tcl flow/scan_enable_tree.tcl flow/place.tcl flow/buffer_trees.tcl flow/check.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(STAMPS)/place flow/backend.mk flow/clock.tcl flow/clock_fanout.tcl flow/rc.tcl
ROUTE_INPUTS := $(STAMPS)/cts flow/global_route.tcl flow/rc.tcl flow/antennas.tcl flow/detail_route.tcl
ECO_INPUTS := $(STAMPS)/route flow/eco.tcl flow/eco_guides.tcl flow/eco_extract.tcl flow/rc.tcl flow/clock_fanout.tcl flow/detail_route.tcl
# The ECO stage (three rounds) repairs the routed and extracted block; ECO=0
# takes the router's own result to the final stage instead. ECO goes into the
# hashes of the ECO and final stages only, so that the routed database is
# reused either way.
ECO ?= 1
ECO_ARGS := $(if $(filter 1,$(ECO)),ECO=1)
FINAL_AFTER := $(if $(filter 1,$(ECO)),eco3,route)
FINAL_INPUTS := $(STAMPS)/$(FINAL_AFTER)

# A stage runs again only when the content of its inputs or the flow's
# arguments change, because a checkout or a copy moves file dates.
# stage name, inputs, commands, thread count, arguments of this stage alone
define stage
	@mkdir -p $(STAMPS)
	@hash=$$({ sha256sum $(2); echo '$(FLOW_ARGS)$(if $(5), $(5)) NUM_CORES=$(or $(4),$(FRONT_CORES))'; } | sha256sum | cut -c1-32); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts route eco eco2 eco3 final signoff ci-flow check-floorplan early scan-shift picture clean
.PHONY: check-layout clock-report four-state check-selects unit views do-views unit-paths

# The synthesised netlist is checked against the elaborated design with the
# Liberty that synthesis mapped to.
ELABORATED := $(RESULTS)/1_1_yosys_canonicalize.rtlil
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

synth:
	$(call stage,synth,$(SYNTH_INPUTS),\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  scripts/check_adders $(RESULTS)/1_2_yosys.v $(ELABORATED) $(STDCELL_LIB) | tee $(FLOW_BUILD)/adders.txt && \
	  scripts/check_units $(RESULTS)/1_2_yosys.v $(ELABORATED) $(STDCELL_LIB) $(SRAM_LIB) --out $(FLOW_BUILD)/units.txt && \
	  scripts/check_selects $(RESULTS)/1_2_yosys.v $(ELABORATED) $(STDCELL_LIB) \
	    --constant '*.lk_source_x' --constant '*.df2_top_source' | tee $(FLOW_BUILD)/selects.txt && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=1_4_outline)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-floorplan && \
	  cp $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),\
	  $(ORFS) do-place && \
	  cp $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb && \
	  cp $(RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc)

cts: place
	$(call stage,cts,$(CTS_INPUTS),\
	  $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/clock.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	  cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb,$(BACK_CORES))

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(ORFS_ROUTE) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route.tcl do-route,$(ROUTE_CORES))

# repairs on the routed and extracted database, from the router's own result
# (5_3_fillcell.odb) into 5_route.odb, so that the stage can run again
# The first round's result and router report are kept under names of their
# own for the further rounds (flow/eco_round.tcl), each of which repairs what
# the previous round's routing lost, keeps its own result for the next and
# writes over 5_route.odb again. A round's own settings are in
# flow/eco_round<N>.tcl: the third brings the clock pin edit of
# flow/eco_clock_pins.tcl and repairs hold only.
REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/ordesa_mce/base
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_eco_round1.odb && cp $(REPORTS)/5_eco_drc.rpt $(REPORTS)/5_eco_round1_drc.rpt,$(ECO_CORES),$(ECO_ARGS))

ECO_ROUND_INPUTS := $(ECO_INPUTS) flow/eco_round.tcl flow/eco_round_input.tcl
eco2: eco
	$(call stage,eco2,$(STAMPS)/eco $(ECO_ROUND_INPUTS),$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl ECO_ROUND=2 RUN_LOG_NAME_STEM=5_5_eco_round2,$(ECO_CORES),$(ECO_ARGS))

eco3: eco2
	$(call stage,eco3,$(STAMPS)/eco2 $(ECO_ROUND_INPUTS) flow/eco_round3.tcl flow/eco_clock_pins.tcl,$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl ECO_ROUND=3 RUN_LOG_NAME_STEM=5_6_eco_round3,$(ECO_CORES),$(ECO_ARGS))

# The ECO stage writes over 5_route.odb, so without ECO the router's own
# result is copied back first.
final: $(FINAL_AFTER)
	$(call stage,final,$(FINAL_INPUTS),$(if $(ECO_ARGS),,$(ORFS_ROUTE) do-5_route && )$(ORFS_ROUTE) do-finish do-gds,$(ROUTE_CORES),$(ECO_ARGS))

# The sign-off, then the project's own checks of what it does not measure,
# all on the final database. Every one runs, and any failure fails the target.
signoff: final
	status=0; \
	signoff run signoff/ordesa_mce.toml || status=1; \
	scripts/check_floorplan $(FLOW_BUILD)/placed.odb || status=1; \
	scripts/check_layout --routed $(RESULTS)/6_final.odb || status=1; \
	scripts/clock_report $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc --spef $(RESULTS)/6_final.spef \
	  --out $(FLOW_BUILD)/clock_report_final.tsv || status=1; \
	scripts/clock_gate_report $(RESULTS)/6_final.odb --out $(FLOW_BUILD)/clock_gates_final.tsv || status=1; \
	scripts/scan_shift $(RESULTS)/6_final.odb $(FLOW_BUILD)/scan_chains.tsv || status=1; \
	scripts/four_state_sim $(RESULTS)/6_final.odb --work $(FLOW_BUILD)/four_state_final || status=1; \
	$(MAKE) --no-print-directory do-views || status=1; \
	exit $$status

# hand-off views of the final database for chip integration
VIEWS := $(FLOW_BUILD)/views
VIEW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/ordesa_mce/base
ORFS_VIEWS := $(ORFS_ANY) NUM_CORES=2 VIEWS_DIR=$(VIEWS)

# Each view is written in an openroad session of its own, so that a timing
# model sees one corner only.
# script, view name, variables
define view
	@start=$$(date +%s); \
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_$(1).tcl RUN_LOG_NAME_STEM=7_views_$(2) $(3) > /dev/null \
	  || { tail -20 $(VIEW_LOGS)/7_views_$(2).log; echo "$(2): failed"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS)/times.txt
endef

views: final
	$(MAKE) --no-print-directory do-views

do-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(call view,parasitics,slow_spef,VIEW_CORNER=slow)
	$(call view,parasitics,fast_spef,VIEW_CORNER=fast)
	$(call view,timing,slow_lib,VIEW_CORNER=slow)
	$(call view,timing,fast_lib,VIEW_CORNER=fast)
	$(call view,constraints,func_sdc,VIEW_MODE=func)
	$(call view,constraints,shift_sdc,VIEW_MODE=shift)
	$(call view,abstract,abstract)
	$(call view,scan,scan)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ordesa_mce.gds
	scripts/check_views $(VIEWS) --database $(RESULTS)/6_final.odb --sdc $(RESULTS)/6_final.sdc
	scripts/check_liberty slow $(VIEWS) --out $(VIEWS)/liberty_slow.tsv
	scripts/check_liberty fast $(VIEWS) --out $(VIEWS)/liberty_fast.tsv
	scripts/scan_shift $(RESULTS)/6_final.odb $(VIEWS)/ordesa_mce_scan_order.tsv

# synthesis through global placement, as run on every landing
# Global placement here runs on CI_CORES threads, pinned like every stage's
# count and part of its hash; the checks on the sources run beside it.
CI_CORES ?= 8
ci-flow: floorplan
	$(call stage,global_place,$(PLACE_INPUTS),\
	  $(ORFS_ANY) NUM_CORES=$(CI_CORES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(ORFS_ANY) NUM_CORES=$(CI_CORES) run RUN_SCRIPT=$(CURDIR)/flow/check.tcl RUN_LOG_NAME_STEM=3_3_check,$(CI_CORES))

check-floorplan: place
	scripts/check_floorplan $(FLOW_BUILD)/placed.odb

early: place
	signoff run signoff/ordesa_mce.toml --early $(FLOW_BUILD)/placed.odb

scan-shift: place
	scripts/scan_shift $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/scan_chains.tsv

check-layout: final
	scripts/check_layout --routed $(RESULTS)/6_final.odb

clock-report: cts
	scripts/clock_report $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc --out $(FLOW_BUILD)/clock_report.tsv
	scripts/clock_gate_report $(RESULTS)/4_cts.odb --out $(FLOW_BUILD)/clock_gates.tsv

four-state: synth
	scripts/four_state_sim $(RESULTS)/1_2_yosys.v

# also part of the synth stage
# The source tables SRC_LK_0 and SRC_DF2C_0 hold only zeros, so lk_source_x
# and df2_top_source become constants.
check-selects: synth
	scripts/check_selects $(RESULTS)/1_2_yosys.v $(ELABORATED) $(STDCELL_LIB) \
	  --constant '*.lk_source_x' --constant '*.df2_top_source'

# failing setup endpoints by start and end unit, in mode func at the slow
# corner, of any stage's database
UNIT_PATHS_ODB ?= $(RESULTS)/4_cts.odb
UNIT_PATHS_PARASITICS ?= placement
UNIT_PATHS_TREE ?= 1
UNIT_PATHS_CORNER ?= slow
UNIT_PATHS_OUT ?= $(FLOW_BUILD)/unit_paths.txt

unit-paths:
	UNIT_PATHS_ODB=$(UNIT_PATHS_ODB) UNIT_PATHS_PARASITICS=$(UNIT_PATHS_PARASITICS) UNIT_PATHS_TREE=$(UNIT_PATHS_TREE) UNIT_PATHS_CORNER=$(UNIT_PATHS_CORNER) \
	UNIT_PATHS_OUT=$(UNIT_PATHS_OUT) $(ORFS_ANY) NUM_CORES=$(FRONT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/unit_paths.tcl \
	  RUN_LOG_NAME_STEM=unit_paths
	cat $(UNIT_PATHS_OUT)

# placed cells coloured by unit, kept in runs/
picture: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_6_picture
	cp $(FLOW_BUILD)/placed.png runs/placement-units.png

clean:
	rm -rf $(FLOW_BUILD)

# continuous integration: the model, the bench and mutants, and the flow
# through global placement with its checks
CI_OUT := build/ci
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-sources ci-model ci-unit ci-bench ci-place

# The checks on the sources (model, unit tests, sign-off bench, coverage and
# mutants on six cores) run beside synthesis through global placement and
# its checks; their log is printed when both are done, and either failing
# fails the run.
ci:
	@mkdir -p $(CI_OUT)
	@status=0; \
	$(MAKE) --no-print-directory ci-sources > $(CI_OUT)/sources.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory ci-place || status=1; \
	wait $$sources || { status=1; echo "ci-sources failed"; }; \
	echo "---- checks on the sources ($(CI_OUT)/sources.log)"; cat $(CI_OUT)/sources.log; \
	if [ $$status = 0 ]; then echo "ci: all checks passed"; else echo "ci: FAILED"; fi; \
	exit $$status

ci-sources: ci-model ci-unit ci-bench

ci-model:
	python3 model/selftest.py
	python3 model/accuracy.py
	python3 model/gen_vectors.py --check
	python3 model/schedule.py --check
	python3 model/gen_rtl_pkg.py --check

# unit tests that need only the sources; the others take a built database
UNIT_TESTS := tests/unit/check_adders.sh tests/unit/check_selects.sh tests/unit/check_units.sh tests/unit/rotation_wrap.sh tests/unit/ring_regs.sh \
	tests/unit/bench_bounds.sh tests/unit/bench_cycles.sh tests/unit/check_views.sh tests/unit/integration_figures.sh \
	tests/unit/clock_gate_report.sh

# proofs that surviving mutants change no output, each also run on a changed
# copy that must fail; some minutes, so outside CI
FORMAL_TESTS := tests/unit/age_clamp.sh tests/unit/above_y_mask.sh tests/unit/idle_slot.sh tests/unit/row_reload.sh \
	tests/unit/read_through.sh

.PHONY: formal
formal:
	for test in $(FORMAL_TESTS); do bash $$test || { echo "$$test failed"; exit 1; }; done

ci-unit unit:
	for test in $(UNIT_TESTS); do UNIT_DIR=$(CI_OUT)/unit bash $$test || { echo "$$test failed"; exit 1; }; done

ci-bench:
	signoff run signoff/ordesa_mce.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

ci-place: ci-flow
	UNIT_DIR=$(CI_OUT)/unit bash tests/unit/region_check.sh $(FLOW_BUILD)/floorplan.odb
	signoff run signoff/ordesa_mce.toml --early $(GLOBAL_PLACED) --out $(CI_OUT)/early
	scripts/check_floorplan $(GLOBAL_PLACED)
	scripts/scan_shift $(GLOBAL_PLACED) $(FLOW_BUILD)/scan_chains.tsv
