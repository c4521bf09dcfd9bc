SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL := sde_correlator
# Results repeat exactly at a fixed thread count; every recorded run used 8.
THREADS := 8
export LEVEL THREADS
export BUILD := build/$(LEVEL)

# DESIGN
DESIGN_JSON := designs/$(LEVEL).json
export RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
export SDC_FILES := $(shell jq -r '.flow.sdc[]' $(DESIGN_JSON))
export PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
MACROS := $(shell jq -r '.macros[]' $(DESIGN_JSON))
export BLOCKS := $(foreach macro,$(MACROS),$(if $(wildcard designs/$(macro).json),$(macro)))
SRAMS := $(filter-out $(BLOCKS),$(MACROS))

# KIT
# Paths from the environment's PDK_ROOT and FLOW_HOME. SRAM views come from
# the kit's library: the flow platform's copies give A_DOUT a max_capacitance
# of 6.4e-14 pF, which stops repair_design.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
  $(foreach block,$(BLOCKS),build/$(block)/views/$(block).lef)
export SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export LIBS_SLOW := $(SYNTH_LIBS) $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_slow.lib)
export LIBS_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_typ.lib)
export LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(foreach block,$(BLOCKS),build/$(block)/views/flow/$(block)_fast.lib)
export CORNERS := slow fast
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIBS_SLOW) $(LIBS_FAST)
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
  $(foreach block,$(BLOCKS),build/$(block)/6_final.gds)
# Cells of the SRAMs' own GDS that are empty by design.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_DRIVER := sg13g2_buf_4
export SYNTH_LOAD_FF := 6

include flow/$(LEVEL).mk
SETTINGS := $(filter SYNTH_% FLOORPLAN_% PDN_% ROUTE_% PLACE_% CTS_% GRT_% DRT_% ECO_% FINAL_% ABSTRACT_%,$(.VARIABLES))
export $(SETTINGS)

# STAGE RUNNER
# A stage runs when the hash of its input files and settings differs from the
# one in its stamp, never because of file dates. Arguments: stage, input files,
# setting prefixes, command.
settings = $(foreach prefix,$(1),$(foreach name,$(sort $(filter $(prefix)%,$(.VARIABLES))),\
  $(if $(filter file command,$(firstword $(origin $(name)))),$(name)=$($(name)))))

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/stamps
	@hash=$$( { sha256sum $(2); echo '$(call settings,$(3)) THREADS=$(THREADS) CORNERS=$(CORNERS)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/stamps/$(1); \
	  echo "$(LEVEL) $(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(4) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log; \
	  echo $$hash > $(BUILD)/stamps/$(1); \
	fi
endef

# A level's own legalization, sourced by its place, cts and grt stages, and
# the hardened block views that it reads.
LEGALIZE_FILES = $(if $(wildcard flow/$(LEVEL)_legalize.tcl),flow/$(LEVEL)_legalize.tcl $(wildcard flow/$(LEVEL)_banks.tcl) flow/block_views.tcl)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
LAYOUT_IMAGE := klayout -zz -r flow/layout_image.py -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))"
CONGESTION_IMAGE := klayout -zz -r flow/congestion_image.py -rd macros=$(BUILD)/reports/grt_macros.csv
STREAM_GDS := klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/6_final.def -rd top=$(LEVEL) \
  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" -rd gds_files="$(abspath $(GDS_FILES))" \
  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(BUILD)/6_final.gds

.PHONY: synth floorplan pdn place cts grt route eco final abstract blocks

synth:
	$(call run_stage,synth,flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS),SYNTH_ PERIOD_NS BLOCKS DONT_USE,\
	  TMPDIR=/tmp yosys -c flow/synth.tcl)

# The top reads each hardened block as a macro, so the block's views come
# first, built with none of this level's settings or overrides.
blocks:
	@for block in $(BLOCKS); do \
	  env -u MAKEFLAGS $(addprefix -u ,$(SETTINGS)) $(MAKE) --no-print-directory abstract LEVEL=$$block THREADS=$(THREADS) || exit 1; \
	done

floorplan: synth blocks
	$(call run_stage,floorplan,flow/common.tcl flow/floorplan.tcl flow/$(LEVEL)_floorplan.tcl $(wildcard flow/$(LEVEL)_banks.tcl) $(filter flow/block_views.tcl,$(LEGALIZE_FILES)) \
	  $(BUILD)/1_synth.v $(SDC_FILES) $(KIT_FILES),FLOORPLAN_ DONT_USE,\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,flow/common.tcl flow/pdn.tcl $(BUILD)/2_1_floorplan.odb,PDN_,\
	  $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)_place.tcl) $(LEGALIZE_FILES) flow/layout_image.py $(BUILD)/2_2_pdn.odb $(SDC_FILES) $(KIT_FILES),PLACE_ ROUTE_ DONT_USE,\
	  ( $(OPENROAD) flow/place.tcl && $(LAYOUT_IMAGE) -rd def_file=$(BUILD)/3_place.def -rd image=$(BUILD)/reports/place.png ))

cts: place
	$(call run_stage,cts,flow/common.tcl flow/cts.tcl $(LEGALIZE_FILES) $(BUILD)/3_place.odb $(SDC_FILES) $(KIT_FILES),CTS_ ROUTE_ DONT_USE,\
	  $(OPENROAD) flow/cts.tcl)

# The congestion maps come from the gui's heat map, which needs a display.
grt: cts
	$(call run_stage,grt,flow/common.tcl flow/diodes.tcl flow/macro_buffers.tcl flow/grt.tcl $(LEGALIZE_FILES) flow/congestion_map.tcl flow/congestion_image.py \
	  $(BUILD)/4_cts.odb $(SDC_FILES) $(KIT_FILES),GRT_ ROUTE_,\
	  ( $(OPENROAD) flow/grt.tcl && xvfb-run -a $(OPENROAD) -gui flow/congestion_map.tcl && \
	  for map in $(BUILD)/reports/grt_congestion*.csv; do \
	    $(CONGESTION_IMAGE) -rd heatmap=$$map -rd image=$${map%.csv}.png || exit 1; \
	  done ))

route: grt
	$(call run_stage,route,flow/common.tcl flow/route.tcl $(BUILD)/5_grt.odb $(SDC_FILES) $(KIT_FILES),ROUTE_ DRT_,\
	  $(OPENROAD) flow/route.tcl)

# Sizing and buffering on the extracted routed database where it misses
# timing, and the touched nets routed again; then a second round that repairs
# hold alone on the new routes, extracted again. The ECO reads the blocks'
# fast views with their slew limits, where the other stages read copies
# without (RSZ-0090): it runs no repair_design on extracted values, and it
# gives every block input that extraction finds over a limit, the fast one
# too, a buffer at the pin.
LIBS_FAST_VIEWS := $(subst /views/flow/,/views/,$(LIBS_FAST))
eco: route
	$(call run_stage,eco,flow/common.tcl flow/extract.tcl flow/eco.tcl flow/block_views.tcl scripts/sdc_budgets.tcl $(BUILD)/5_route.odb $(SDC_FILES) \
	  $(foreach block,$(BLOCKS),constraints/$(block)/func.sdc) $(KIT_FILES) $(LIBS_FAST_VIEWS),ECO_ ROUTE_ DRT_ GRT_LAYER,\
	  ( export LIBS_FAST="$(LIBS_FAST_VIEWS)" ECO_FROM=5_route ECO_TO=5_eco_1 ECO_ROUND=1 && $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/eco.tcl && \
	  export ECO_FROM=5_eco_1 ECO_TO=5_eco ECO_ROUND=2 && $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/eco.tcl ))

final: eco
	$(call run_stage,final,flow/common.tcl flow/final.tcl flow/stream_gds.py flow/layout_image.py \
	  $(BUILD)/5_eco.odb $(SDC_FILES) $(KIT_FILES) $(GDS_FILES),FINAL_,\
	  ( $(OPENROAD) flow/final.tcl && $(STREAM_GDS) && \
	  $(LAYOUT_IMAGE) -rd def_file=$(BUILD)/6_final.def -rd image=$(BUILD)/reports/final.png ))

# One session for each corner: with several loaded, every view gets the slow
# corner's clock-to-output.
abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final,place)
	$(if $(ABSTRACT_SOURCE),,$(error $(LEVEL) is not a hardened block: no ABSTRACT_SOURCE))
	$(call run_stage,abstract,flow/common.tcl flow/obstructions.tcl flow/timing_model.tcl flow/abstract.tcl flow/liberty_tables.py $(BUILD)/$(ABSTRACT_SOURCE).odb $(wildcard $(BUILD)/6_final_*.spef) $(SDC_FILES) $(KIT_FILES),ABSTRACT_,\
	  for corner in slow typ fast; do CORNERS=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done)

# A script of one's own in the flow's environment, for diagnosis:
# make tcl LEVEL=... TCL=script.tcl. It stamps nothing.
.PHONY: tcl
tcl:
	$(OPENROAD) $(TCL)

# VERIFICATION
MODEL_FILES := rtl/common/sde_pkg.sv model/sde_model_pkg.sv model/sde_scene_pkg.sv model/model_tb.sv
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CHECK_SDC := constraints/$(LEVEL)/func.sdc constraints/$(LEVEL)/shift.sdc

.PHONY: model-check function check early xcheck ci signoff own-checks flat-timing handoff top-views

model-check:
	@mkdir -p build/model
	verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module model_tb \
	  --Mdir build/model/obj -o model_tb $(MODEL_FILES) > build/model/build.log 2>&1
	build/model/obj/model_tb +verilator+quiet | tee build/model/run.log | tail -n 1
	grep -q '^[0-9]* passed, 0 failed$$' build/model/run.log

function:
	signoff run signoff/sde_correlator.toml --only $(FUNCTION_CHECKS) --out build/ci/sde_correlator.function
	signoff run signoff/priego_sde.toml --only $(FUNCTION_CHECKS) --out build/ci/priego_sde.function

check: place
	CHECK_ODB=$(BUILD)/3_place.odb CHECK_SDC="$(CHECK_SDC)" openroad -exit -no_init -threads 1 scripts/check_flow.tcl
	CHECK_ODB=$(BUILD)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The early runs take the partition's views from its placement, so that they
# need no routing.
early:
	$(MAKE) --no-print-directory abstract LEVEL=sde_correlator ABSTRACT_SOURCE=3_place
	$(MAKE) --no-print-directory synth LEVEL=priego_sde
	signoff run signoff/sde_correlator.toml --early build/sde_correlator/3_place.odb --out build/ci/sde_correlator.early
	signoff run signoff/priego_sde.toml --early build/priego_sde/1_synth.v --out build/ci/priego_sde.early

# Four-state reset simulation of both levels in Icarus.
xcheck:
	scripts/xcheck.sh

ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory check LEVEL=sde_correlator
	$(MAKE) --no-print-directory early

# SIGN-OFF
# Both levels from their sources to GDS, sign-off at each, then our own
# checks. Each level is made with none of the other's settings. The
# partition's sign-off runs on 6 cores while the top is built, and the
# top's on TOP_SIGNOFF_CORES: sign-off's proof that sets aside one of the
# top's mutants is capped at 38 s of CPU; on all 15 cores the prover
# reported 34.6 s (closing run) or ran out (release 1.0), on 8 it
# reported 28.2 s. Every step
# runs, and the target fails, naming the steps that failed, unless both
# levels end SIGNOFF PASS and every own check passes. signoff exits 0 on
# SIGNOFF OPEN, so each level's verdict line is read.
# RUN names the run in the flat timing tables and the hand-off manifest.
RUN ?=
FLAT_TIMING = scripts/flat_timing.sh $(if $(RUN),--run '$(RUN)') build/flat
LEVEL_MAKE = env -u MAKEFLAGS $(addprefix -u ,$(SETTINGS)) $(MAKE) --no-print-directory THREADS=$(THREADS)
# make signoff SIGNOFF_ARGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
TOP_SIGNOFF_CORES ?= 8
signoff:
	@mkdir -p build/signoff
	@failed=(); \
	$(LEVEL_MAKE) abstract LEVEL=sde_correlator || { echo "make signoff: FAIL  sde_correlator build"; exit 1; }; \
	signoff run -j 6 $(SIGNOFF_ARGS) signoff/sde_correlator.toml > build/signoff/sde_correlator.log 2>&1 & partition=$$!; \
	$(LEVEL_MAKE) final LEVEL=priego_sde || failed+=("priego_sde build"); \
	wait $$partition; partition_status=$$?; \
	tail -n 60 build/signoff/sde_correlator.log; \
	scripts/signoff_verdict.sh sde_correlator build/signoff/sde_correlator.log $$partition_status || failed+=("sde_correlator sign-off"); \
	signoff run -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/priego_sde.toml 2>&1 | tee build/signoff/priego_sde.log; \
	scripts/signoff_verdict.sh priego_sde build/signoff/priego_sde.log $${PIPESTATUS[0]} || failed+=("priego_sde sign-off"); \
	$(MAKE) --no-print-directory own-checks || failed+=("own checks"); \
	if [ $${#failed[@]} -gt 0 ]; then \
	  list=$$(printf ', %s' "$${failed[@]}"); echo "make signoff: FAIL  $${list:2}"; exit 1; \
	fi; \
	echo "make signoff: PASS  both levels signed off and every own check passed"

# The partition's Liberty model against flat timing: no port bit of any
# instance may be optimistic by more than this, in ns, in setup at slow or
# hold at fast.
MODEL_TOLERANCE := 0.02
own-checks:
	@failed=(); \
	for level in sde_correlator priego_sde; do \
	  CHECK_ODB=build/$$level/6_final.odb CHECK_SDC="constraints/$$level/func.sdc constraints/$$level/shift.sdc" \
	    openroad -exit -no_init -threads 1 scripts/check_flow.tcl || failed+=("check_flow $$level"); \
	  CHECK_ODB=build/$$level/6_final.odb CHECK_FLOORPLAN_ODB=build/$$level/2_1_floorplan.odb \
	    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || failed+=("check_floorplan $$level"); \
	  scripts/strict_antenna.sh build/$$level/6_final.gds $$level build/signoff/$$level.strict_antenna.lyrdb || \
	    failed+=("strict_antenna $$level"); \
	done; \
	scripts/xcheck.sh || failed+=(xcheck); \
	scripts/scan_shift.py sde_correlator build/sde_correlator/6_final.v || failed+=("scan_shift sde_correlator"); \
	scripts/scan_shift.py priego_sde build/priego_sde/6_final.v build/sde_correlator/6_final.v || failed+=("scan_shift priego_sde"); \
	$(FLAT_TIMING) || failed+=(flat_timing); \
	scripts/model_timing.py --tolerance $(MODEL_TOLERANCE) build/flat/model || failed+=(model_timing); \
	if [ $${#failed[@]} -gt 0 ]; then \
	  list=$$(printf ', %s' "$${failed[@]}"); echo "own-checks: FAIL  $${list:2}"; exit 1; \
	fi; \
	echo "own-checks: PASS  every own check passed"

# Flat timing alone, on the final databases of both levels.
flat-timing:
	$(FLAT_TIMING)

# HAND-OFF
# make handoff RUN=NAME fills build/handoff from the final databases: each
# level's GDS, abstract, Liberty, netlist, SPEF and SDC, the partition's
# sign-off configuration and budget tables, the flat timing tables of
# build/flat and a manifest. It fails on any missing file, and on flat
# timing tables that were made from other databases.
HANDOFF := build/handoff
# The plan holds the budget tables before and after their revision.
BUDGETS_AFTER := doc/plan.rst
HANDOFF_FILES = \
  sde_correlator/sde_correlator.gds=build/sde_correlator/6_final.gds \
  $(foreach level,sde_correlator priego_sde,$(level)/$(level).lef=build/$(level)/views/$(level).lef \
    $(foreach corner,slow typ fast,$(level)/$(level)_$(corner).lib=build/$(level)/views/$(level)_$(corner).lib) \
    $(foreach mode,func shift,$(level)/$(mode).sdc=constraints/$(level)/$(mode).sdc)) \
  $(foreach corner,slow typ fast,sde_correlator/sde_correlator_$(corner).spef=build/sde_correlator/views/sde_correlator_$(corner).spef) \
  sde_correlator/sde_correlator.v=build/sde_correlator/views/sde_correlator.v \
  sde_correlator/sde_correlator_func_written.sdc=build/sde_correlator/views/sde_correlator.sdc \
  $(foreach file,sde_correlator.toml sde_correlator.limits.toml,sde_correlator/signoff/$(file)=signoff/$(file)) \
  sde_correlator/budgets_after.rst=$(BUDGETS_AFTER) \
  priego_sde/priego_sde.gds=build/priego_sde/6_final.gds \
  priego_sde/priego_sde.v=build/priego_sde/6_final.v \
  $(foreach corner,slow typ fast,priego_sde/priego_sde_$(corner).spef=build/priego_sde/6_final_$(corner).spef) \
  $(foreach file,ports.csv ports.rst summary.txt,flat_timing/$(file)=build/flat/$(file)) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach report,setup hold crossing,\
    flat_timing/$(mode)/$(corner)/$(report).rpt=build/flat/$(mode)/$(corner)/$(report).rpt)))
handoff:
	$(if $(RUN),,$(error make handoff needs RUN=NAME, the run that built the databases))
	$(LEVEL_MAKE) abstract LEVEL=sde_correlator
	$(LEVEL_MAKE) top-views LEVEL=priego_sde
	scripts/top_model_check.py --tolerance $(MODEL_TOLERANCE) build/priego_sde/reports/top_model
	scripts/handoff.sh --out $(HANDOFF) --run '$(RUN)' --budgets-before doc/plan.rst $(HANDOFF_FILES)

# The top's own abstract and Liberty views, from its final database, one
# session for each corner as for a block.
top-views: final
	$(if $(ABSTRACT_SOURCE),$(error $(LEVEL) is a hardened block, whose views come from make abstract))
	$(call run_stage,views,flow/common.tcl flow/obstructions.tcl flow/timing_model.tcl flow/liberty_tables.py scripts/top_views.tcl $(BUILD)/6_final.odb $(wildcard $(BUILD)/6_final_*.spef) $(SDC_FILES) $(KIT_FILES),,\
	  for corner in slow typ fast; do CORNERS=$$corner $(OPENROAD) scripts/top_views.tcl || exit 1; done)
