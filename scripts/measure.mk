# the project's own measurements of the routed levels, written to build/measure
GROUP_ODB ?= build/ldec_group/final.odb
TOP_ODB ?= build/ldec_top/final.odb
GROUP_SIGNOFF ?= build/signoff/ldec_group
TOP_SIGNOFF ?= build/signoff/ldec_top
GROUP_LIB ?= build/ldec_group/ldec_group_typ.lib
GROUP_CLOCK_FIGURES ?= build/ldec_group/reports/final.clock
# extracted, or placement for an estimate from TOP_ODB before the top is routed
TOP_PARASITICS ?= extracted
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 3600
MEASURE_DIR ?= build/measure
GROUP_GDS ?= build/ldec_group/final.gds
TOP_GDS ?= build/ldec_top/final.gds
ANTENNA_THREADS ?= 4
MEASURE_TARGETS ?= measure-flat measure-clocks measure-hold measure-util measure-ir measure-busy measure-antenna

export MEASURE_TIMEOUT MEASURE_THREADS ANTENNA_THREADS
measure_env = PYTHON=$(PYTHON) GROUP_ODB=$(GROUP_ODB) TOP_ODB=$(TOP_ODB) GROUP_SIGNOFF=$(GROUP_SIGNOFF) \
  TOP_SIGNOFF=$(TOP_SIGNOFF) TOP_PARASITICS=$(TOP_PARASITICS) GROUP_LIB=$(GROUP_LIB) \
  GROUP_CLOCK_FIGURES=$(GROUP_CLOCK_FIGURES) GROUP_NETLIST=$(MEASURE_DIR)/ldec_group.v \
  TOP_NETLIST=$(MEASURE_DIR)/ldec_top.v TOP_ESTIMATE=$(MEASURE_DIR)/ldec_top_placement.spef MEASURE_WORK=$(MEASURE_DIR)
session = $(measure_env) MEASURE_REPORT=$(MEASURE_DIR)/$(1).txt scripts/measure/session.sh $(MEASURE_DIR)/$(1).txt $(MEASURE_DIR)/$(1).log
busy_sources = tests/busy_latency.sv $(call rtl_files,ldec_top)
kit_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: measure measure-netlists measure-flat measure-clocks measure-hold measure-util measure-ir measure-busy measure-antenna \
  measure-selftest

# every measurement runs, and the target fails afterwards if any of them failed
measure:
	status=0; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# netlists of both levels, written afresh from their databases
measure-netlists:
	@mkdir -p $(MEASURE_DIR)
	MEASURE_ODB=$(GROUP_ODB) MEASURE_NETLIST=$(MEASURE_DIR)/ldec_group.v \
	  openroad -exit -no_init scripts/measure/export.tcl > $(MEASURE_DIR)/ldec_group_netlist.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/ldec_group_netlist.log; exit 1; }
	MEASURE_ODB=$(TOP_ODB) MEASURE_NETLIST=$(MEASURE_DIR)/ldec_top.v \
	  MEASURE_ESTIMATE=$(if $(filter placement,$(TOP_PARASITICS)),$(MEASURE_DIR)/ldec_top_placement.spef) \
	  openroad -exit -no_init scripts/measure/export.tcl > $(MEASURE_DIR)/ldec_top_netlist.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/ldec_top_netlist.log; exit 1; }

# flat timing through both levels, one corner a session
measure-flat: measure-netlists
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MEASURE_SCOPE=flat SIGNOFF_MODE=$$mode MEASURE_CORNER=$$corner \
	      $(call session,flat_$${mode}_$$corner) sta -no_init -exit scripts/measure/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# clock arrival flat and in the partition alone, and the clock report from the flat figures
measure-clocks: measure-netlists
	@status=0; \
	for corner in slow fast; do \
	  MEASURE_SCOPE=flat SIGNOFF_MODE=func MEASURE_CORNER=$$corner \
	    $(call session,clocks_flat_$$corner) sta -no_init -exit scripts/measure/clocks.tcl || status=1; \
	  MEASURE_SCOPE=partition SIGNOFF_MODE=func MEASURE_CORNER=$$corner \
	    $(call session,clocks_partition_$$corner) sta -no_init -exit scripts/measure/clocks.tcl || status=1; \
	done; \
	$(measure_env) tclsh scripts/measure/clock_report.tcl > $(MEASURE_DIR)/clock_report.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/clock_report.log; status=1; }; \
	exit $$status

measure-hold:
	@$(call session,hold) openroad -exit -no_init scripts/measure/hold.tcl

measure-util:
	@$(call session,util) openroad -exit -no_init scripts/measure/util.tcl

# the partition's power goes into each of its copies at the top
measure-ir:
	@status=0; \
	MEASURE_LEVEL=ldec_group MEASURE_ODB=$(GROUP_ODB) \
	  $(call session,ir_ldec_group) openroad -exit -no_init scripts/measure/ir.tcl || status=1; \
	MEASURE_LEVEL=ldec_top MEASURE_ODB=$(TOP_ODB) GROUP_IR_REPORT=$(MEASURE_DIR)/ir_ldec_group.txt \
	  $(call session,ir_ldec_top) openroad -exit -no_init scripts/measure/ir.tcl || status=1; \
	exit $$status

# the kit's antenna deck read strictly on each level's GDS (about 20 minutes at the top)
measure-antenna:
	@status=0; \
	$(call session,antenna_ldec_group) scripts/measure/antenna.sh ldec_group $(GROUP_GDS) || status=1; \
	$(call session,antenna_ldec_top) scripts/measure/antenna.sh ldec_top $(TOP_GDS) || status=1; \
	exit $$status

$(MEASURE_DIR)/busy/sim: $(busy_sources)
	@mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s busy_latency $(busy_sources) $(kit_models) > $(@D)/compile.log 2>&1 \
	  || { grep -v sorry: $(@D)/compile.log | tail -20; exit 1; }

# link_busy against the reset thresholds and against thresholds written over the ring
measure-busy: $(MEASURE_DIR)/busy/sim
	@status=0; \
	$(call session,busy_reset) vvp -n $< +report=$(MEASURE_DIR)/busy_reset.txt || status=1; \
	$(call session,busy_written) vvp -n $< +busy_on=6 +busy_off=3 +report=$(MEASURE_DIR)/busy_written.txt || status=1; \
	exit $$status

measure-selftest: measure-netlists $(MEASURE_DIR)/busy/sim
	$(measure_env) scripts/measure/selftest.sh
