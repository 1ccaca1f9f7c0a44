# release 1.1: PEAK_BLOCKS, made as an ECO on 1.0's routed top. The patched RTL and testbench live in a
# copy of the tree under build/eco1/tree, whose flow and constraints are 1.0's own, so that the stages run
# there unchanged and write the ECO's databases to its build/ldec_top.
ECO := eco1
ECO_TREE := build/$(ECO)/tree
ECO_BUILD := $(ECO_TREE)/build/ldec_top
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-synth eco-patch eco-route eco-repair eco-final eco-gds eco-bench eco-mutants signoff-eco \
  eco-measure eco-handoff eco-scan-flush eco-fourstate eco-check eco-image eco-antenna

# the copy: 1.0's sources with the patches applied, and links to the frozen flow, constraints and partition
# the synthesis redoes only when the RTL or its patch changes, not the testbench
$(ECO_TREE)/rtl.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(call rtl_files,ldec_top) eco/rtl.patch

$(ECO_TREE)/tb.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ tb/ldec_top_tb.sv eco/tb.patch

$(ECO_TREE)/ready: $(ECO_TREE)/rtl.sum $(ECO_TREE)/tb.sum
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/flow
	mkdir -p $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/flow/ldec_top $(ECO_TREE)/build/ldec_top
	cp rtl/*.sv $(ECO_TREE)/rtl/
	cp tb/ldec_top_tb.sv $(ECO_TREE)/tb/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	for item in constraints designs scripts eco signoff; do ln -sfn $(CURDIR)/$$item $(ECO_TREE)/$$item; done
	for item in lib ldec_group abc.script; do ln -sfn $(CURDIR)/flow/$$item $(ECO_TREE)/flow/$$item; done
	for item in setup.tcl floorplan.tcl clock.tcl route.tcl; do ln -sfn $(CURDIR)/flow/ldec_top/$$item $(ECO_TREE)/flow/ldec_top/$$item; done
	ln -sfn $(CURDIR)/eco/repair.tcl $(ECO_TREE)/flow/ldec_top/eco.tcl
	ln -sfn $(CURDIR)/build/ldec_group $(ECO_TREE)/build/ldec_group
	touch $@

eco-sources: $(ECO_TREE)/ready

# the patched RTL synthesised as 1.0's was, for the patch's cones and for equivalence
$(ECO_BUILD)/synth.v: $(ECO_TREE)/rtl.sum flow/lib/synth.tcl flow/lib/paths.tcl flow/abc.script flow/ldec_top/setup.tcl \
  | $(ECO_TREE)/ready
	cd $(ECO_TREE) && LEVEL=ldec_top yosys -c flow/lib/synth.tcl > build/ldec_top/synth.log 2>&1 \
	  || { tail -20 build/ldec_top/synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/synth.v

# the patch: cones by register name from both netlists, applied to 1.0's routed top and routed incrementally
eco_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/ldec_group/ldec_group.lef

$(ECO_BUILD)/patch.json: build/ldec_top/synth.v $(ECO_BUILD)/synth.v eco/cones.py eco/targets.txt
	python3 eco/cones.py build/ldec_top/synth.v $(ECO_BUILD)/synth.v $@ $(ECO_BUILD)/cones.txt eco/targets.txt $(eco_lefs) \
	  > $(ECO_BUILD)/cones.log 2>&1 || { tail -20 $(ECO_BUILD)/cones.log; exit 1; }

$(ECO_BUILD)/route.odb: build/ldec_top/final.odb $(ECO_BUILD)/patch.json eco/patch.tcl $(library) flow/lib/scan.tcl
	mkdir -p $(ECO_BUILD)/reports
	cd $(ECO_TREE) && LEVEL=ldec_top THREADS=$(THREADS) ECO_START=$(CURDIR)/build/ldec_top/final.odb \
	  ECO_PATCH=build/ldec_top/patch.json openroad -exit -no_init eco/patch.tcl > build/ldec_top/patch.log 2>&1 \
	  || { tail -20 build/ldec_top/patch.log; exit 1; }

eco-patch: $(ECO_BUILD)/patch.json
eco-route: $(ECO_BUILD)/route.odb

# repair in up to four rounds as 1.0's stage does, then the final database and the GDS, all in the copy
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/route.odb eco/repair.tcl flow/lib/eco.tcl $(library)
	cd $(ECO_TREE) && $(foreach round,$(ECO_ROUNDS),LEVEL=ldec_top THREADS=$(THREADS) ECO_ROUND=$(round) \
	  openroad -exit -no_init flow/lib/eco.tcl > build/ldec_top/eco_$(round).log 2>&1 \
	  || { tail -20 build/ldec_top/eco_$(round).log; exit 1; };)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/lib/final.tcl
	cd $(ECO_TREE) && LEVEL=ldec_top THREADS=$(THREADS) openroad -exit -no_init flow/lib/final.tcl \
	  > build/ldec_top/final.log 2>&1 || { tail -20 build/ldec_top/final.log; exit 1; }

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/lib/gds.py build/ldec_group/final.gds
	klayout -zz -r flow/lib/gds.py -rd top=ldec_top -rd def_file=$(ECO_BUILD)/final.def -rd out=$@ \
	  -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -rd lefs="$(call layout_lefs,ldec_top)" -rd gds_files="$(call layout_gds,ldec_top)" > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

eco-repair: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# sign-off of the ECO, beside 1.0's; its lvs takes the partition as clean from the partition's own run
signoff-eco: $(ECO_BUILD)/final.gds
	@mkdir -p build/signoff
	rm -f build/signoff/ldec_top-eco1.status
	signoff run signoff/ldec_top_eco1.toml -j $(SIGNOFF_CORES) --out build/signoff/ldec_top-eco1 \
	  > build/signoff/ldec_top-eco1.log 2>&1; echo $$? > build/signoff/ldec_top-eco1.status

# the bench, coverage and mutants on the patched RTL
eco-bench: $(ECO_TREE)/ready
	signoff run signoff/ldec_top_eco1.toml --only lock,design,bench --out build/signoff/ldec_top-eco1.bench

eco-mutants: $(ECO_TREE)/ready
	signoff run signoff/ldec_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ldec_top-eco1.mutants

# the project's own measurements, scan flush and hand-off views on the ECO's database, as release 1.1
eco_measure = RELEASE=1.1 LDEC_RTL=$(ECO_TREE)/rtl
eco_measure_vars = MEASURE_DIR=build/measure-eco1 TOP_ODB=$(ECO_BUILD)/final.odb TOP_GDS=$(ECO_BUILD)/final.gds \
  TOP_SIGNOFF=build/signoff/ldec_top-eco1

eco-measure: $(ECO_TREE)/ready
	$(eco_measure) $(MAKE) --no-print-directory measure $(eco_measure_vars) MEASURE_TARGETS="$(MEASURE_TARGETS)"

eco-scan-flush:
	SCAN_JOBS=$(SCAN_JOBS) SCAN_OUT=build/scan/ldec_top-eco1 scripts/scan_flush.sh ldec_top $(ECO_BUILD)/final.odb \
	  $(SCAN_ODB_ldec_group)

$(ECO_TREE)/build/handoff/ldec_top/manifest.toml: $(ECO_BUILD)/final.gds build/handoff/ldec_group/manifest.toml \
  constraints/ldec_top.sdc $(handoff_scripts)
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -sfn $(CURDIR)/build/handoff/ldec_group $(ECO_TREE)/build/handoff/ldec_group
	cd $(ECO_TREE) && LEVEL=ldec_top THREADS=$(THREADS) openroad -exit -no_init flow/lib/handoff.tcl \
	  > build/ldec_top/handoff.log 2>&1 || { tail -20 build/ldec_top/handoff.log; exit 1; }
	cd $(ECO_TREE) && $(foreach view,$(handoff_views),LEVEL=ldec_top THREADS=$(THREADS) \
	  CORNER=$(patsubst %/,%,$(dir $(view))) SIGNOFF_MODE=$(notdir $(view)) \
	  openroad -exit -no_init flow/lib/handoff_view.tcl > build/ldec_top/handoff_$(subst /,_,$(view)).log 2>&1 \
	  || { tail -20 build/ldec_top/handoff_$(subst /,_,$(view)).log; exit 1; };)
	cp $(ECO_BUILD)/final.gds $(@D)/ldec_top.gds
	HANDOFF_DIR=$(@D) HANDOFF_DATABASE=$(ECO_BUILD)/final.odb RELEASE=1.1 tclsh scripts/handoff/manifest.tcl ldec_top

eco-handoff: $(ECO_TREE)/build/handoff/ldec_top/manifest.toml
	HANDOFF_DIR=$(ECO_TREE)/build/handoff/ldec_top openroad -exit -no_init scripts/handoff/load_check.tcl \
	  > $(ECO_TREE)/build/handoff/load_check.log 2>&1 || { tail -20 $(ECO_TREE)/build/handoff/load_check.log; exit 1; }
	cat $(ECO_TREE)/build/handoff/load_check.txt

eco-fourstate: $(ECO_TREE)/ready
	FOURSTATE_DESIGN=designs/ldec_top_eco1.json FOURSTATE_OUT=build/fourstate-eco1 scripts/fourstate.sh

# the floorplan and chain checks of 1.0's placement, on the ECO's routed database
eco-check: $(ECO_BUILD)/final.odb
	cd $(ECO_TREE) && LEVEL=ldec_top CHECK_STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl

# the ECO's cells around the register node
doc/images/ldec_top_eco1.png: build/ldec_top/final.odb $(ECO_BUILD)/final.odb eco/eco_image.py
	$(PYTHON) eco/eco_image.py build/ldec_top/final.def $(ECO_BUILD)/final.def $@ $(call layout_lefs,ldec_top)

eco-image: doc/images/ldec_top_eco1.png

eco-antenna: $(ECO_BUILD)/final.gds
	$(eco_measure) $(MAKE) --no-print-directory measure $(eco_measure_vars) MEASURE_TARGETS=measure-antenna
