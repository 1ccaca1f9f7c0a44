SHELL := bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
LEVELS := ldec_group ldec_top
CORNERS := slow typ fast

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= $(or $(PYTHON_EXE),python3)

rtl_files = $(shell tclsh flow/lib/rtl_files.tcl $(1))
views = build/ldec_group/ldec_group.lef $(foreach corner,$(CORNERS),build/ldec_group/ldec_group_$(corner).lib)
block_views = $(if $(filter ldec_top,$(1)),$(views))
library := flow/lib/paths.tcl flow/lib/init.tcl
openroad = LEVEL=$* THREADS=$(THREADS) openroad -exit -no_init $(2) flow/lib/$(1).tcl > build/$*/$(1).log 2>&1 \
  || { tail -20 build/$*/$(1).log; exit 1; }

.PHONY: all flow-ci early images test-model bench mutants fourstate model ci signoff handoff-check FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place-ldec_top

# stages redo when the content of their inputs changes
build/%/synth.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ flow/lib/synth.tcl flow/lib/paths.tcl flow/abc.script flow/$*/setup.tcl $(call rtl_files,$*)

build/%/floorplan.sum: build/%/synth.v FORCE
	@scripts/stamp $@ $(library) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/ties.tcl flow/lib/pins.tcl \
	  flow/$*/setup.tcl flow/$*/floorplan.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/global_place.sum: build/%/floorplan.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/ties.tcl flow/$*/setup.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/detail_place.sum: build/%/global_place.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/detail_place.tcl flow/$*/setup.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/clock.sum: build/%/detail_place.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/clock.tcl flow/lib/clock_tree.tcl flow/$*/setup.tcl flow/$*/clock.tcl constraints/$*.sdc $< $(call block_views,$*) \
	  $(if $(filter ldec_top,$*),build/ldec_group/reports/final.clock)

build/%/global_route.sum: build/%/clock.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/global_route.tcl flow/$*/setup.tcl flow/$*/route.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/route.sum: build/%/global_route.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/route.tcl flow/$*/setup.tcl flow/$*/route.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/eco.sum: build/%/route.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/eco.tcl flow/lib/clock_tree.tcl flow/$*/setup.tcl flow/$*/route.tcl flow/$*/eco.tcl \
	  constraints/$*.sdc constraints/shift_resets.sdc $< build/$*/extracted.spef $(call block_views,$*) \
	  $(if $(filter ldec_top,$*),build/ldec_group/reports/final.clock)

build/%/final.sum: build/%/eco.odb FORCE
	@scripts/stamp $@ $(library) flow/lib/final.tcl flow/lib/clock_tree.tcl flow/$*/setup.tcl flow/$*/route.tcl constraints/$*.sdc $< $(call block_views,$*)

build/%/gds.sum: build/%/final.odb FORCE
	@scripts/stamp $@ flow/lib/gds.py build/$*/final.def $(call layout_lefs,$*) $(call layout_gds,$*)

# hand-off views from the routed partition; GROUP_VIEWS=detail_place gives early ones from placement
GROUP_VIEWS ?= final

build/ldec_group/abstract.sum: build/ldec_group/$(GROUP_VIEWS).odb FORCE
	@scripts/stamp $@ $(library) flow/lib/abstract.tcl constraints/ldec_group.sdc $<

build/ldec_top/floorplan.sum build/ldec_top/global_place.sum build/ldec_top/detail_place.sum: $(views)

build/%/synth.v: build/%/synth.sum
	LEVEL=$* yosys -c flow/lib/synth.tcl > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }

build/%/floorplan.odb: build/%/floorplan.sum
	$(call openroad,floorplan)

build/%/global_place.odb: build/%/global_place.sum
	$(call openroad,global_place)

build/%/detail_place.odb: build/%/detail_place.sum
	$(call openroad,detail_place)

build/%/clock.odb: build/%/clock.sum
	$(call openroad,clock)

build/%/global_route.odb: build/%/global_route.sum
	$(call openroad,global_route)

build/%/route.odb: build/%/route.sum
	$(call openroad,route)

# repair on the routed database in up to four rounds, each on the parasitics extracted before it; a round
# after the first runs only while a miss is left
ECO_ROUNDS := 1 2 3 4
build/%/eco.odb: build/%/eco.sum
	$(foreach round,$(ECO_ROUNDS),LEVEL=$* THREADS=$(THREADS) ECO_ROUND=$(round) openroad -exit -no_init flow/lib/eco.tcl \
	  > build/$*/eco_$(round).log 2>&1 || { tail -20 build/$*/eco_$(round).log; exit 1; };)

build/%/final.odb: build/%/final.sum
	$(call openroad,final)

# gds from the routed def and the kit's cell layouts, by the kit's layer map
build/%/final.gds: build/%/gds.sum
	klayout -zz -r flow/lib/gds.py -rd top=$* -rd def_file=build/$*/final.def -rd out=$@ \
	  -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -rd lefs="$(call layout_lefs,$*)" -rd gds_files="$(call layout_gds,$*)" > build/$*/gds.log 2>&1 \
	  || { tail -20 build/$*/gds.log; exit 1; }

# partition views, one corner a session
build/ldec_group/ldec_group.lef: build/ldec_group/abstract.sum
	$(foreach corner,$(CORNERS),LEVEL=ldec_group CORNER=$(corner) VIEWS_FROM=$(GROUP_VIEWS) openroad -exit -no_init flow/lib/abstract.tcl \
	  > build/ldec_group/abstract_$(corner).log 2>&1 || { tail -20 build/ldec_group/abstract_$(corner).log; exit 1; };)

build/ldec_group/ldec_group_%.lib: build/ldec_group/ldec_group.lef ;

synth-%: build/%/synth.v ;
floorplan-%: build/%/floorplan.odb ;
global_place-%: build/%/global_place.odb ;
place-%: build/%/detail_place.odb ;
clock-%: build/%/clock.odb ;
global_route-%: build/%/global_route.odb ;
route-%: build/%/final.odb ;
eco-%: build/%/eco.odb ;
gds-%: build/%/final.gds ;
abstract-ldec_group: build/ldec_group/ldec_group.lef ;

# hand-off views of a routed level from its final database, each corner and mode in a session of its own;
# the top's timing views take the partition's from its hand-off
handoff_views := slow/func typ/func fast/func typ/shift
handoff_scripts := flow/lib/handoff.tcl flow/lib/handoff_view.tcl scripts/handoff/manifest.tcl constraints/shift_resets.sdc

build/handoff/%/manifest.toml: build/%/final.odb build/%/final.gds constraints/%.sdc $(handoff_scripts)
	rm -rf $(@D)
	mkdir -p $(@D)
	LEVEL=$* THREADS=$(THREADS) openroad -exit -no_init flow/lib/handoff.tcl > build/$*/handoff.log 2>&1 \
	  || { tail -20 build/$*/handoff.log; exit 1; }
	$(foreach view,$(handoff_views),LEVEL=$* THREADS=$(THREADS) CORNER=$(patsubst %/,%,$(dir $(view))) SIGNOFF_MODE=$(notdir $(view)) \
	  openroad -exit -no_init flow/lib/handoff_view.tcl > build/$*/handoff_$(subst /,_,$(view)).log 2>&1 \
	  || { tail -20 build/$*/handoff_$(subst /,_,$(view)).log; exit 1; };)
	cp build/$*/final.gds $(@D)/$*.gds
	tclsh scripts/handoff/manifest.tcl $*

build/handoff/ldec_top/manifest.toml: build/handoff/ldec_group/manifest.toml

handoff-%: build/handoff/%/manifest.toml ;

# the top's hand-off views loaded as chip integration loads them, one path timed at each corner
handoff-check: build/handoff/ldec_top/manifest.toml
	HANDOFF_DIR=build/handoff/ldec_top openroad -exit -no_init scripts/handoff/load_check.tcl > build/handoff/load_check.log 2>&1 \
	  || { tail -20 build/handoff/load_check.log; exit 1; }
	cat build/handoff/load_check.txt

check-%: build/%/detail_place.odb
	LEVEL=$* openroad -exit -no_init scripts/check_floorplan.tcl

# partition through placement, held to its constraints, macros, supplies and floorplan
flow-ci: build/ldec_group/detail_place.odb
	LEVEL=ldec_group openroad -exit -no_init scripts/check_flow.tcl
	LEVEL=ldec_group openroad -exit -no_init scripts/check_floorplan.tcl

# constraints before routing: the placed partition and the top's netlist, both judged before either fails
early: build/ldec_group/detail_place.odb build/ldec_top/synth.v $(views)
	status=0; \
	signoff run signoff/ldec_group.toml --early build/ldec_group/detail_place.odb --out build/signoff/ldec_group.early || status=1; \
	signoff run signoff/ldec_top.toml --early build/ldec_top/synth.v --out build/signoff/ldec_top.early || status=1; \
	exit $$status

# layout pictures of the placed levels, from the DEF that placement writes
layout_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(if $(filter ldec_top,$(1)),build/ldec_group/ldec_group.lef)

layout_gds = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(if $(filter ldec_top,$(1)),build/ldec_group/final.gds)

images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png doc/images/$(level)_units.png) \
  doc/images/ldec_top_clock.png

doc/images/%_placed.png: build/%/detail_place.odb flow/lib/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/layout_image.py build/$*/detail_place.def $@ $(call layout_lefs,$*)

doc/images/%_routed.png: build/%/final.odb flow/lib/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/layout_image.py build/$*/final.def $@ $(call layout_lefs,$*)

# cells coloured by unit, and the top's clk tree from its pin, from the routed DEF
doc/images/%_units.png: build/%/final.odb flow/lib/unit_image.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/unit_image.py units build/$*/final.def $@ $(call layout_lefs,$*)

doc/images/ldec_top_clock.png: build/ldec_top/final.odb flow/lib/unit_image.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/unit_image.py clock build/ldec_top/final.def $@ $(call layout_lefs,ldec_top)

# function: reference model tests, the testbench and the project's own reset simulation
test-model:
	python3 -m pytest -q tests

bench:
	signoff run signoff/ldec_top.toml --only lock,design,bench --out build/signoff/ldec_top.bench

SIGNOFF_CORES ?= 6
comma := ,

mutants: mutants-ldec_top mutants-ldec_group

mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,$(if $(filter ldec_top,$*),coverage$(comma))mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/$*.mutants

fourstate:
	scripts/fourstate.sh

# page-manager models in Murphi, outside CI
model:
	$(MAKE) -f model/model.mk model

# the test command of every landing
# The top's mutants and coverage run on release 1.1's RTL, the one still changing, and 1.0's frozen bench
# runs beside them.
ci: test-model fourstate eco-fourstate measure-busy
	$(MAKE) -j4 bench eco-mutants mutants-ldec_group flow-ci THREADS=4 SIGNOFF_CORES=4
	$(MAKE) early check-ldec_group THREADS=8 GROUP_VIEWS=detail_place

# Release 1.0's levels from their routed databases in full, then the ECO of release 1.1 on 1.0's routed top,
# and the project's own measurements on the ECO's database. The partition's sign-off runs while the top is
# built, and each top's only after it, since a top's lvs takes the partition as clean from that run (started
# side by side, it found the run's folder emptied). 1.0's top and the ECO are signed off side by side, with
# the strict antenna reading of the partition's and the ECO's GDS.
signoff-%: build/%/final.gds
	@mkdir -p build/signoff
	rm -f build/signoff/$*.status
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.status

signoff:
	$(MAKE) -j2 signoff-ldec_group build/ldec_top/final.gds
	status=0; \
	$(MAKE) -j3 signoff-ldec_top signoff-eco eco-antenna || status=1; \
	for level in $(LEVELS) ldec_top-eco1; do \
	  tail -40 build/signoff/$$level.log; \
	  [ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) fourstate eco-fourstate scan-flush-ldec_group eco-scan-flush eco-check || status=1; \
	$(MAKE) eco-measure MEASURE_TARGETS="$(filter-out measure-antenna,$(MEASURE_TARGETS))" || status=1; \
	$(MAKE) handoff-ldec_group eco-handoff || status=1; \
	exit $$status

-include scripts/measure.mk
-include scripts/scan.mk
-include eco/eco.mk

clean-%:
	rm -rf build/$*
