# scan shift simulation of the routed levels; the top takes the partition's netlist for its four instances
SCAN_ODB_ldec_group ?= build/ldec_group/final.odb
SCAN_ODB_ldec_top ?= build/ldec_top/final.odb
SCAN_JOBS ?= 4

.PHONY: scan-flush scan-flush-ldec_group scan-flush-ldec_top scan-selftest

scan-flush: scan-flush-ldec_group scan-flush-ldec_top

scan-flush-ldec_group:
	SCAN_JOBS=$(SCAN_JOBS) scripts/scan_flush.sh ldec_group $(SCAN_ODB_ldec_group)

scan-flush-ldec_top:
	SCAN_JOBS=$(SCAN_JOBS) scripts/scan_flush.sh ldec_top $(SCAN_ODB_ldec_top) $(SCAN_ODB_ldec_group)

scan-selftest:
	SCAN_JOBS=$(SCAN_JOBS) scripts/scan_flush.sh selftest $(SCAN_ODB_ldec_group)
