OPENROAD ?= openroad

# scan stage of one level: $(1) target prefix, $(2) level
define scan_level
build/$(2)/4_scan.odb build/$(2)/4_scan.v build/$(2)/reports/scan_chains.rpt &: build/$(2)/4_place.odb flow/scan.tcl \
    flow/setup.tcl flow/platform.tcl flow/$(2)/settings.tcl $$(wildcard flow/$(2)/clock_groups.tcl)
	LEVEL=$(2) BUILD_DIR=build/$(2) $(OPENROAD) -no_init -exit flow/scan.tcl > build/$(2)/4_scan.log 2>&1 \
	  || { tail -n 20 build/$(2)/4_scan.log; exit 1; }
	cat build/$(2)/reports/scan_chains.rpt

$(1)-scan: build/$(2)/4_scan.odb

.PHONY: $(1)-scan
endef

$(eval $(call scan_level,bank,kura_bank))
$(eval $(call scan_level,top,kura_emt))

# shift simulation through every chain, on the final netlists unless SHIFT_STAGE names another stage's netlist
# (4_scan for the stitched placement)
SHIFT_STAGE ?= 6_final
bank_scan_files := build/kura_bank/$(SHIFT_STAGE).v build/kura_bank/reports/scan_chains.rpt
top_scan_files := build/kura_emt/$(SHIFT_STAGE).v build/kura_emt/reports/scan_chains.rpt

bank-scan-shift: $(bank_scan_files) tb/kura_scan_shift_tb.sv scripts/scan_shift.sh
	scripts/scan_shift.sh build/scan/kura_bank $(bank_scan_files)

top-scan-shift: $(top_scan_files) $(bank_scan_files) tb/kura_scan_shift_tb.sv scripts/scan_shift.sh
	scripts/scan_shift.sh build/scan/kura_emt $(top_scan_files) $(bank_scan_files)

# the simulation must reject a chain that skips one flop
bank-scan-shift-bad: build/kura_bank/4_scan.odb build/kura_bank/reports/scan_chains.rpt tests/cases/scan_bypassed_flop.tcl
	mkdir -p build/scan/kura_bank_bad
	SCAN_DB=build/kura_bank/4_scan.odb SCAN_NETLIST=build/scan/kura_bank_bad/4_scan.v \
	  $(OPENROAD) -no_init -exit tests/cases/scan_bypassed_flop.tcl > build/scan/kura_bank_bad/case.log 2>&1 \
	  || { tail -n 20 build/scan/kura_bank_bad/case.log; exit 1; }
	grep "now takes" build/scan/kura_bank_bad/case.log
	! scripts/scan_shift.sh build/scan/kura_bank_bad build/scan/kura_bank_bad/4_scan.v \
	  build/kura_bank/reports/scan_chains.rpt > build/scan/kura_bank_bad/shift.log 2>&1
	grep -m 3 "^chain [0-9]*:" build/scan/kura_bank_bad/shift.log
	grep "FAIL" build/scan/kura_bank_bad/shift.log

.PHONY: bank-scan-shift top-scan-shift bank-scan-shift-bad
