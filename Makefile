RTL_DIR ?= rtl
BUILD ?= build
PYTHON_EXE ?= python3
PYTHON ?= python3

OPENROAD := openroad -no_init -exit
YOSYS := yosys
KEY := flow/key.sh
RUN := flow/run.sh
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
COMMON = flow/kit.tcl flow/open.tcl $(BUILD)/$*/keys/tools
STAGE_ENV = LEVEL=$* BUILD_DIR=$(BUILD)/$* RTL_DIR=$(RTL_DIR)
# the top is laid out on the partition's views from its routed and extracted layout
PARTITION_VIEWS = $(BUILD)/bf_part/bf_part.lef $(foreach corner,slow typical fast,$(BUILD)/bf_part/bf_part_$(corner).lib)
HANDOFF_VIEWS = $(PARTITION_VIEWS)
TOP_VIEWS = $(BUILD)/bf_top/bf_top.lef $(foreach corner,slow typical fast,$(BUILD)/bf_top/bf_top_$(corner).lib)

.PHONY: all bf_part bf_top abstract handoff images signoff signoff-bf_part signoff-bf_top own-checks flat-timing checklist spine-tracks check-views scan-shift reset-x bist-macros kit-macros wide-space ir check-floorplan ci-flow ci ci-model ci-bench ci-early clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: bf_part bf_top images

bf_part: $(BUILD)/bf_part/reports/timing.txt
bf_top: $(BUILD)/bf_top/reports/timing.txt
abstract: $(PARTITION_VIEWS) $(TOP_VIEWS)
handoff: $(foreach level,bf_part bf_top,$(foreach view,final.gds final.v final.spef final_slow.spef final_fast.spef final.def,$(BUILD)/$(level)/$(view))) \
  $(HANDOFF_VIEWS) $(TOP_VIEWS)
	BUILD=$(BUILD) scripts/handoff.sh
images: $(BUILD)/bf_part/placed.png $(BUILD)/bf_top/placed.png $(BUILD)/bf_part/routed.png $(BUILD)/bf_top/routed.png \
  $(BUILD)/bf_top/congestion.png

# A stage reruns when the hash of its inputs changes. Its key file is rewritten only then, so make
# compares the key's date in place of the inputs' own.
$(BUILD)/%/keys/tools: FORCE
	@mkdir -p $(dir $@)
	@{ yosys -V; openroad -version; } > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# synthesis
$(BUILD)/%/keys/synth: $(BUILD)/%/keys/tools FORCE
	@test -n "$(RTL_FILES)" || { echo "no SystemVerilog sources in $(RTL_DIR)"; exit 1; }
	@$(KEY) $@ $(RTL_FILES) flow/synth.tcl flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/1_synth.v: $(BUILD)/%/keys/synth
	@mkdir -p $(BUILD)/$*/reports
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/1_synth.log $(YOSYS) -c flow/synth.tcl

# floorplan; the top's stages read the partition's abstract
$(BUILD)/bf_top/keys/floorplan $(BUILD)/bf_top/keys/global $(BUILD)/bf_top/keys/placed $(BUILD)/bf_top/keys/timing: \
  $(PARTITION_VIEWS)
$(BUILD)/%/keys/floorplan: $(BUILD)/%/1_synth.v $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/$*/floorplan.tcl flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/keys/floorplan
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/2_floorplan.log $(OPENROAD) flow/$*/floorplan.tcl

# macro and pin placement
$(BUILD)/%/keys/macros: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/$*/macros.tcl flow/$*.pins flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/3_macros.odb: $(BUILD)/%/keys/macros
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/3_macros.log $(OPENROAD) flow/$*/macros.tcl

# scan flops, before the power grid
$(BUILD)/%/keys/scan: $(BUILD)/%/3_macros.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/scan_replace.tcl flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/4_scan.odb: $(BUILD)/%/keys/scan
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/4_scan.log $(OPENROAD) flow/scan_replace.tcl

# power grid
$(BUILD)/%/keys/pdn: $(BUILD)/%/4_scan.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/$*/pdn.tcl flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/5_pdn.odb: $(BUILD)/%/keys/pdn
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/5_pdn.log $(OPENROAD) flow/$*/pdn.tcl

# global placement
$(BUILD)/%/keys/global: $(BUILD)/%/5_pdn.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/global_place.tcl sdc/$*.func.sdc flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/6_global.odb: $(BUILD)/%/keys/global
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/6_global.log $(OPENROAD) flow/global_place.tcl

# repair and detailed placement
$(BUILD)/%/keys/placed: $(BUILD)/%/6_global.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/detail_place.tcl flow/corners.tcl flow/scan_stitch.tcl flow/spares.tcl flow/$*/scan.tcl sdc/$*.func.sdc flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/7_placed.odb: $(BUILD)/%/keys/placed
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/7_placed.log $(OPENROAD) flow/detail_place.tcl

# clock trees with the banks' own branches, then hold and setup repair at both corners
# the top's clock plan reads the partition's crossing latency at each corner
$(BUILD)/bf_top/keys/cts: $(foreach corner,slow fast,$(BUILD)/bf_part/bf_part_$(corner).crossing)
$(BUILD)/%/keys/cts: $(BUILD)/%/7_placed.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/clock_tree.tcl flow/crossing.tcl flow/corners.tcl flow/$*/clocks.tcl \
	  sdc/$*.func.sdc sdc/$*.shift.sdc flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/8_cts.odb: $(BUILD)/%/keys/cts
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/8_cts.log $(OPENROAD) flow/clock_tree.tcl

# decap, global route and antenna diodes
$(BUILD)/%/keys/groute: $(BUILD)/%/8_cts.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/route_global.tcl flow/decap.tcl flow/corners.tcl flow/$*/routing.tcl flow/ports.tcl \
	  sdc/$*.func.sdc flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/9_groute.odb: $(BUILD)/%/keys/groute
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/9_groute.log $(OPENROAD) flow/route_global.tcl

# detailed route, antenna repair and filler
$(BUILD)/%/keys/route: $(BUILD)/%/9_groute.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/route_detail.tcl flow/$*/routing.tcl flow/ports.tcl flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/10_route.odb: $(BUILD)/%/keys/route
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/10_route.log $(OPENROAD) flow/route_detail.tcl

# timing repair on the extracted layout and incremental routing
$(BUILD)/%/keys/eco: $(BUILD)/%/10_route.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/eco.tcl flow/eco_check.tcl flow/extract.tcl flow/eco_timing.tcl flow/fill.py \
	  flow/fill_load.tcl flow/decap.tcl flow/corners.tcl flow/$*/routing.tcl flow/ports.tcl sdc/$*.func.sdc sdc/$*.shift.sdc sdc/$*.bist.sdc \
	  flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/11_eco.odb: $(BUILD)/%/keys/eco
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/11_eco.log $(OPENROAD) flow/eco.tcl

# a repair round that routes again only the nets it touched, on parasitics extracted in a session
# of their own with fill drawn on a snapshot; the top's fill keeps clear of the partition's GDS
$(BUILD)/bf_top/keys/eco_round $(BUILD)/bf_top/keys/eco_round2: $(BUILD)/bf_part/final.gds
$(BUILD)/%/keys/eco_round: $(BUILD)/%/11_eco.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/eco_round.tcl flow/eco_check.tcl flow/crossing.tcl flow/extract.tcl flow/eco_timing.tcl flow/fill.py \
	  flow/fill_load.tcl flow/decap.tcl flow/corners.tcl flow/$*/routing.tcl flow/$*/clocks.tcl flow/ports.tcl sdc/$*.func.sdc sdc/$*.shift.sdc sdc/$*.bist.sdc \
	  flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/12_eco.odb: $(BUILD)/%/keys/eco_round
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/12_eco.log $(OPENROAD) flow/eco_round.tcl

# a second round on the first round's layout, for the antenna gates and pin limits that its routing
# left, where a level asks for one (elsewhere the stage passes the layout on)
$(BUILD)/%/keys/eco_round2: $(BUILD)/%/12_eco.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/eco_round.tcl flow/eco_check.tcl flow/crossing.tcl flow/extract.tcl flow/eco_timing.tcl flow/fill.py \
	  flow/fill_load.tcl flow/decap.tcl flow/corners.tcl flow/$*/routing.tcl flow/$*/clocks.tcl flow/ports.tcl sdc/$*.func.sdc sdc/$*.shift.sdc sdc/$*.bist.sdc \
	  flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/13_eco.odb: $(BUILD)/%/keys/eco_round2
	ECO_PASS=2 $(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/13_eco.log $(OPENROAD) flow/eco_round.tcl

# metal and front-end fill on the routed layout; the top's keeps clear of the partition's GDS
$(BUILD)/bf_top/keys/fill: $(BUILD)/bf_part/final.gds $(PARTITION_VIEWS)
$(BUILD)/%/keys/fill: $(BUILD)/%/13_eco.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/fill.tcl flow/fill.py flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/fill.def: $(BUILD)/%/keys/fill
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/14_fill_def.log $(OPENROAD) flow/fill.tcl
	$(RUN) $(BUILD)/$*/logs/14_fill.log $(PYTHON_EXE) flow/fill.py $* $(BUILD)
$(BUILD)/%/fill.gds: $(BUILD)/%/fill.def
	@test -f $@

# extraction with the fill as grounded metal and without it, hand-off netlist, DEF and the final database
$(BUILD)/%/keys/final: $(BUILD)/%/13_eco.odb $(BUILD)/%/fill.def $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/final.tcl flow/extract.tcl flow/fill_load.tcl flow/corners.tcl flow/$*/routing.tcl flow/ports.tcl sdc/$*.func.sdc \
	  flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/final.odb: $(BUILD)/%/keys/final
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/14_final.log $(OPENROAD) flow/final.tcl
$(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final_slow.spef $(BUILD)/%/final_fast.spef $(BUILD)/%/final.def \
  $(BUILD)/%/final_bare.spef $(BUILD)/%/final_bare_slow.spef $(BUILD)/%/final_bare_fast.spef: \
  $(BUILD)/%/final.odb
	@test -f $@

# placed timing at the slow corner
$(BUILD)/%/keys/timing: $(BUILD)/%/7_placed.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/timing.tcl sdc/$*.func.sdc flow/$*/settings.tcl $(COMMON)
$(BUILD)/%/reports/timing.txt: $(BUILD)/%/keys/timing
	$(STAGE_ENV) $(RUN) $(BUILD)/$*/logs/8_timing.log $(OPENROAD) flow/timing.tcl

# partition views, one session per corner, from the extracted final layout
$(BUILD)/bf_part/keys/views_final: $(BUILD)/bf_part/final.odb $(BUILD)/bf_part/keys/tools FORCE
	@$(KEY) $@ $< flow/abstract.tcl flow/crossing_latency.tcl flow/antenna_lef.tcl flow/corners.tcl sdc/bf_part.func.sdc \
	  flow/bf_part/settings.tcl flow/kit.tcl flow/open.tcl $(BUILD)/bf_part/keys/tools
# the antenna data of the abstract is compared with the netlist
$(BUILD)/bf_part/bf_part.lef: $(BUILD)/bf_part/keys/views_final $(BUILD)/bf_part/final.v
	for corner in slow typical fast; do \
	  SOURCE=final CORNER=$$corner VIEW_DIR=$(BUILD)/bf_part LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part \
	    $(RUN) $(BUILD)/bf_part/logs/views_final_$$corner.log $(OPENROAD) flow/abstract.tcl || exit 1; \
	done
	$(PYTHON) scripts/check_antenna_lef.py --netlist $(BUILD)/bf_part/final.v --lef $@ --kit-lef $(filter-out %_tech.lef,$(KIT_LEFS))
$(BUILD)/bf_part/keys/views_ci: $(BUILD)/bf_part/7_placed.odb $(BUILD)/bf_part/keys/tools FORCE
	@$(KEY) $@ $< flow/abstract.tcl flow/crossing_latency.tcl flow/antenna_lef.tcl flow/corners.tcl sdc/bf_part.func.sdc flow/bf_part/settings.tcl flow/kit.tcl flow/open.tcl \
	  $(BUILD)/bf_part/keys/tools
$(BUILD)/bf_part/views_ci/bf_part.lef: $(BUILD)/bf_part/keys/views_ci
	for corner in slow typical fast; do \
	  SOURCE=7_placed CORNER=$$corner VIEW_DIR=$(BUILD)/bf_part/views_ci LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part \
	    $(RUN) $(BUILD)/bf_part/logs/views_ci_$$corner.log $(OPENROAD) flow/abstract.tcl || exit 1; \
	done
$(BUILD)/bf_part/bf_part_%.lib $(BUILD)/bf_part/bf_part_%.crossing: $(BUILD)/bf_part/bf_part.lef
	@test -f $@

# the top's views, one session per corner, with the partitions read as macros from their views, then
# the antenna data of the top's pins
$(BUILD)/bf_top/keys/views_final: $(BUILD)/bf_top/final.odb $(BUILD)/bf_top/keys/tools $(PARTITION_VIEWS) FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) $(foreach corner,slow typical fast,$(BUILD)/bf_part/bf_part_$(corner).latency) \
	  $(BUILD)/bf_part/final.def flow/abstract.tcl flow/top_antenna.tcl flow/corners.tcl sdc/bf_top.func.sdc \
	  flow/bf_top/settings.tcl flow/kit.tcl flow/open.tcl $(BUILD)/bf_top/keys/tools
$(BUILD)/bf_top/bf_top.lef: $(BUILD)/bf_top/keys/views_final
	for corner in slow typical fast; do \
	  SOURCE=final CORNER=$$corner VIEW_DIR=$(BUILD)/bf_top LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top \
	    $(RUN) $(BUILD)/bf_top/logs/views_final_$$corner.log $(OPENROAD) flow/abstract.tcl || exit 1; \
	done
	VIEW_DIR=$(BUILD)/bf_top LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top \
	  $(RUN) $(BUILD)/bf_top/logs/views_antenna.log $(OPENROAD) flow/top_antenna.tcl
$(BUILD)/bf_top/bf_top_%.lib: $(BUILD)/bf_top/bf_top.lef
	@test -f $@

# GDS with the cells' layouts, the partitions' own GDS at the top, the database's metal fill and the
# front-end fill
$(BUILD)/bf_top/keys/gds: $(BUILD)/bf_part/final.gds $(HANDOFF_VIEWS)
$(BUILD)/%/keys/gds: $(BUILD)/%/final.def $(BUILD)/%/fill.gds $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/gds.py
$(BUILD)/%/final.gds: $(BUILD)/%/keys/gds
	$(RUN) $(BUILD)/$*/logs/15_gds.log $(PYTHON_EXE) flow/gds.py $* $(BUILD)

# layout pictures, placed and routed
$(BUILD)/bf_top/keys/image: $(PARTITION_VIEWS)
$(BUILD)/%/keys/image: $(BUILD)/%/7_placed.odb $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/image.py
$(BUILD)/%/placed.png: $(BUILD)/%/keys/image
	$(RUN) $(BUILD)/$*/logs/13_image.log $(PYTHON_EXE) flow/image.py $(BUILD)/$*/7_placed.def $@ $(KIT_LEFS) \
	  $(if $(filter bf_top,$*),$(BUILD)/bf_part/bf_part.lef)
$(BUILD)/bf_top/keys/routed_image: $(HANDOFF_VIEWS)
$(BUILD)/%/keys/routed_image: $(BUILD)/%/final.def $(BUILD)/%/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/image.py
$(BUILD)/%/routed.png: $(BUILD)/%/keys/routed_image
	$(RUN) $(BUILD)/$*/logs/15_routed_image.log $(PYTHON_EXE) flow/image.py $(BUILD)/$*/final.def $@ $(KIT_LEFS) \
	  $(if $(filter bf_top,$*),$(BUILD)/bf_part/bf_part.lef)

# global route congestion of the top's spine
$(BUILD)/bf_top/keys/congestion: $(BUILD)/bf_top/9_groute.odb $(PARTITION_VIEWS) $(BUILD)/bf_top/keys/tools FORCE
	@$(KEY) $@ $(filter-out FORCE %/keys/tools,$^) flow/congestion.tcl flow/congestion.py flow/bf_top/settings.tcl \
	  flow/kit.tcl flow/open.tcl $(BUILD)/bf_top/keys/tools
$(BUILD)/bf_top/congestion.png: $(BUILD)/bf_top/keys/congestion
	LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top $(RUN) $(BUILD)/bf_top/logs/16_congestion.log $(OPENROAD) flow/congestion.tcl
	$(RUN) $(BUILD)/bf_top/logs/16_congestion_image.log $(PYTHON_EXE) flow/congestion.py $(BUILD)/bf_top/reports/gcells.csv $@

# static IR drop on the placed databases with estimated activity
ir: $(BUILD)/bf_part/7_placed.odb $(BUILD)/bf_top/7_placed.odb
	LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part $(RUN) $(BUILD)/bf_part/logs/ir.log $(OPENROAD) flow/ir.tcl
	LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top $(RUN) $(BUILD)/bf_top/logs/ir.log $(OPENROAD) flow/ir.tcl

# floorplan targets on the placed databases
check-floorplan: $(BUILD)/bf_part/7_placed.odb $(BUILD)/bf_top/7_placed.odb
	LEVEL=bf_part DATABASE=$(BUILD)/bf_part/7_placed.odb BUILD_DIR=$(BUILD)/bf_part $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=bf_top DATABASE=$(BUILD)/bf_top/7_placed.odb BUILD_DIR=$(BUILD)/bf_top $(OPENROAD) scripts/check_floorplan.tcl

# continuous integration: the partition through global placement, with its constraint, macro, supply
# and floorplan checks; keep-outs are judged after legalization, since global placement only spreads
ci-flow: $(BUILD)/bf_part/6_global.odb $(BUILD)/bf_part/7_placed.odb
	for mode in func shift bist; do \
	  MODE=$$mode LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part \
	    $(RUN) $(BUILD)/bf_part/logs/ci_constraints_$$mode.log $(OPENROAD) flow/ci_constraints.tcl || exit 1; \
	done
	STAGE=6_global LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part \
	  $(RUN) $(BUILD)/bf_part/logs/ci_layout.log $(OPENROAD) flow/ci_layout.tcl
	LEVEL=bf_part DATABASE=$(BUILD)/bf_part/7_placed.odb BUILD_DIR=$(BUILD)/bf_part \
	  $(RUN) $(BUILD)/bf_part/logs/ci_floorplan.log $(OPENROAD) scripts/check_floorplan.tcl

# the test command of CI: model checks, benches and mutants at both levels, the partition through
# global placement, and the early constraint checks of both levels
SIGNOFF_OUT = $(BUILD)/ci

ci: ci-model ci-bench ci-flow ci-early

ci-model:
	$(PYTHON) model/test_model.py

ci-bench:
	signoff run signoff/bf_part.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bf_part
	signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bf_top

ci-early: $(BUILD)/bf_part/6_global.odb $(BUILD)/bf_top/1_synth.v $(BUILD)/bf_part/views_ci/bf_part.lef
	signoff run signoff/bf_part.toml --early $(BUILD)/bf_part/6_global.odb --out $(SIGNOFF_OUT)/bf_part.early
	signoff run signoff/bf_top.toml -D partition_views=$(BUILD)/bf_part/views_ci --early $(BUILD)/bf_top/1_synth.v \
	  --out $(SIGNOFF_OUT)/bf_top.early

# the project's own checks on the final layouts and netlists
flat-timing: $(foreach level,bf_part bf_top,$(BUILD)/$(level)/final.v \
    $(foreach view,final_slow.spef final_fast.spef final_bare_slow.spef final_bare_fast.spef,$(BUILD)/$(level)/$(view)))
	BUILD=$(BUILD) REPORT_DIR=$(BUILD)/checks/flat_timing scripts/flat_timing.sh

checklist: $(BUILD)/bf_part/final.odb $(BUILD)/bf_top/final.odb $(HANDOFF_VIEWS)
	status=0; for level in bf_part bf_top; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level $(RUN) $(BUILD)/checks/checklist_$$level.log \
	    $(OPENROAD) scripts/checklist.tcl || status=1; \
	done; exit $$status

# free north-south tracks in the top's spine at the final route
spine-tracks: $(BUILD)/bf_top/final.odb
	LEVEL=bf_top DATABASE=$(BUILD)/bf_top/final.odb BUILD_DIR=$(BUILD)/bf_top \
	  $(RUN) $(BUILD)/checks/spine_tracks.log $(OPENROAD) scripts/spine_tracks.tcl

# each level's timing models against its own timing at the ports, one session per level and corner
check-views: $(foreach level,bf_part bf_top,$(BUILD)/$(level)/final.v \
    $(foreach view,final.spef final_slow.spef final_fast.spef,$(BUILD)/$(level)/$(view))) \
  $(PARTITION_VIEWS) $(TOP_VIEWS)
	status=0; for level in bf_part bf_top; do \
	  for corner in slow typical fast; do \
	    CORNER=$$corner LEVEL=$$level BUILD_DIR=$(BUILD)/$$level $(RUN) $(BUILD)/checks/views_$${level}_$$corner.log \
	      $(OPENROAD) scripts/check_views.tcl || status=1; \
	  done; \
	done; exit $$status

# scan shift through every chain, outputs known after reset, and the BIST result of each macro, on
# the final netlists
scan-shift: $(BUILD)/bf_part/final.v $(BUILD)/bf_top/final.v
	BUILD=$(BUILD) $(PYTHON) scripts/scan_shift.py --level both
reset-x: $(BUILD)/bf_part/final.v $(BUILD)/bf_top/final.v
	BUILD=$(BUILD) $(PYTHON) scripts/reset_x.py --level both
bist-macros: $(BUILD)/bf_part/final.v $(BUILD)/bf_top/final.v
	BUILD=$(BUILD) $(PYTHON) scripts/bist_macros.py --fault u_part2 --fault-low 'pixel_sram[1]'

# the kit's SRAM layouts inside each level's GDS, which sign-off takes as the kit's without reading them
kit-macros: $(BUILD)/bf_part/final.gds $(BUILD)/bf_top/final.gds
	$(PYTHON_EXE) scripts/kit_macros.py $(BUILD)/bf_part/final.gds
	$(PYTHON_EXE) scripts/kit_macros.py $(BUILD)/bf_top/final.gds

# the kit's TM2.bR at the top, whose TopMetal2 ring and straps are the only TopMetal2 drawing of
# either level (the partition's is fill); the kit's deck reports no marker where both lines are wide
wide-space: $(BUILD)/bf_top/final.gds
	$(PYTHON_EXE) scripts/wide_space.py $(BUILD)/bf_top/final.gds --top bf_top

own-checks:
	status=0; \
	for check in check-floorplan scan-shift reset-x bist-macros flat-timing checklist spine-tracks check-views kit-macros \
	    wide-space; do \
	  $(MAKE) $$check || { echo "$$check failed"; status=1; }; \
	done; exit $$status

# Rebuilds every level to GDS, then the whole sign-off at both levels and the own checks. The
# partition's sign-off runs while the top is built, and the top's follows it, since it reads the
# partition's verdict. A failure of one does not stop the others, and the target fails if any failed.
signoff:
	rm -f $(BUILD)/signoff-bf_part.status $(BUILD)/signoff-bf_top.status
	$(MAKE) -j 2 signoff-bf_top
	status=0; \
	for level in bf_part bf_top; do \
	  test "$$(cat $(BUILD)/signoff-$$level.status)" = 0 || { echo "sign-off of $$level failed"; status=1; }; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-bf_part: $(BUILD)/bf_part/1_synth.v $(BUILD)/bf_part/final.odb $(BUILD)/bf_part/final.gds
	signoff run signoff/bf_part.toml -j 6; echo $$? > $(BUILD)/signoff-bf_part.status
signoff-bf_top: handoff signoff-bf_part
	signoff run signoff/bf_top.toml -j 8; echo $$? > $(BUILD)/signoff-bf_top.status

clean:
	rm -rf $(BUILD)/bf_part $(BUILD)/bf_top

FORCE:
