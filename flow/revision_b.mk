# Revision B of the bank: an engineering change on Revision A's final database
# REVB_START names Revision A's final stage, so that the change can start from a copy of another build folder.
REVB_START ?= build/kura_bank/6_final
revb := build/kura_bank_revb
revb_ENV = LEVEL=kura_bank_revb BUILD_DIR=$(revb) SDC_FILE=$(revb)/func.sdc
revb_COMMON = flow/setup.tcl flow/platform.tcl flow/kura_bank/settings.tcl flow/kura_bank_revb/settings.tcl
revb_SCRIPTS = flow/revision_b_common.tcl flow/revision_b_count.tcl flow/report.tcl flow/net_names.tcl
revb_SDC := constraints/kura_bank.func.sdc constraints/revision_b.sdc

# the flow's stages read one SDC, which takes in both files in the order that sign-off reads them
$(revb)/func.sdc: $(revb_SDC)
	mkdir -p $(revb)
	printf 'source %s\n' $(revb_SDC) > $@

# the shift mode, and both modes of a Revision B of the top, for the hand-off
build/%_revb/shift.sdc: constraints/%.shift.sdc constraints/revision_b.sdc
	mkdir -p $(@D)
	printf 'source %s\n' $^ > $@

build/%_revb/func.sdc: constraints/%.func.sdc constraints/revision_b.sdc
	mkdir -p $(@D)
	printf 'source %s\n' $^ > $@

$(revb)/6_3_eco.odb: $(REVB_START).odb $(foreach corner,slow fast typical,$(REVB_START)_$(corner).spef) \
    $(revb)/func.sdc $(revb_COMMON) $(revb_SCRIPTS) flow/revision_b.tcl
	$(revb_ENV) ECO_START=$(REVB_START).odb CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit \
	  flow/revision_b.tcl > $(revb)/6_3_eco.log 2>&1 || { tail -n 20 $(revb)/6_3_eco.log; exit 1; }
	grep "^Revision A:\|^after \|swaps:\|^cells \|routed again" $(revb)/6_3_eco.log
	grep "Number of violations" $(revb)/6_3_eco.log | tail -n 1

# parasitics in a session of their own, as for Revision A's swap stage
$(revb)/6_3_eco.spef: $(revb)/6_3_eco.odb $(revb_COMMON) flow/extract.tcl flow/net_names.tcl
	$(revb_ENV) EXTRACT_STAGE=6_3_eco $(OPENROAD) -no_init -exit flow/extract.tcl > $(revb)/6_3_extract.log 2>&1 \
	  || { tail -n 20 $(revb)/6_3_extract.log; exit 1; }

# nets that the reroute took over the limit, on the extracted wires
$(revb)/6_3_repair.odb: $(revb)/6_3_eco.odb $(revb)/6_3_eco.spef $(revb)/func.sdc $(revb_COMMON) $(revb_SCRIPTS) \
    flow/revision_b_repair.tcl
	$(revb_ENV) ECO_START=$(REVB_START).odb CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit \
	  flow/revision_b_repair.tcl > $(revb)/6_3_repair.log 2>&1 || { tail -n 20 $(revb)/6_3_repair.log; exit 1; }
	grep "^change stage\|^nets \|^after \|swaps:\|^cells \|routed again" $(revb)/6_3_repair.log

$(revb)/6_3_repair.spef: $(revb)/6_3_repair.odb $(revb_COMMON) flow/extract.tcl flow/net_names.tcl
	$(revb_ENV) EXTRACT_STAGE=6_3_repair $(OPENROAD) -no_init -exit flow/extract.tcl > $(revb)/6_3_repair_extract.log \
	  2>&1 || { tail -n 20 $(revb)/6_3_repair_extract.log; exit 1; }

$(revb)/6_4_swap.odb: $(revb)/6_3_repair.odb $(revb)/6_3_repair.spef $(revb)/func.sdc $(revb_COMMON) flow/vt_swap.tcl \
    flow/report.tcl flow/net_names.tcl
	$(revb_ENV) SWAP_FROM=6_3_repair CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit flow/vt_swap.tcl \
	  > $(revb)/6_4_swap.log 2>&1 || { tail -n 20 $(revb)/6_4_swap.log; exit 1; }
	grep "moved to\|hold swaps" $(revb)/6_4_swap.log
	cat $(revb)/reports/6_4_swap_summary.rpt

$(revb)/6_final.odb $(revb)/6_final.def $(revb)/6_final.v $(revb)/6_final.sdc \
    $(foreach corner,slow fast typical,$(revb)/6_final_$(corner).spef) &: $(revb)/6_4_swap.odb $(revb)/func.sdc \
    $(revb_COMMON) flow/final.tcl flow/report.tcl flow/net_names.tcl
	$(revb_ENV) ROUTED_STAGE=6_4_swap CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit flow/final.tcl \
	  > $(revb)/6_final.log 2>&1 || { tail -n 20 $(revb)/6_final.log; exit 1; }
	cat $(revb)/reports/6_final_summary.rpt

# cells added, resized and moved since Revision A, held to the change's limits
$(revb)/reports/6_final_changes.rpt: $(revb)/6_final.odb $(REVB_START).odb $(revb_COMMON) flow/revision_b_check.tcl \
    flow/revision_b_count.tcl
	$(revb_ENV) ECO_START=$(REVB_START).odb $(OPENROAD) -no_init -exit flow/revision_b_check.tcl \
	  > $(revb)/6_final_changes.log 2>&1 || { tail -n 20 $(revb)/6_final_changes.log; exit 1; }
	grep "^cells added" $(revb)/6_final_changes.log

# the count must reject a database with more cells resized than the change may resize
bank-revb-check-bad: $(REVB_START).odb
	mkdir -p $(revb)
	! $(revb_ENV) ECO_START=$(REVB_START).odb $(OPENROAD) -no_init -exit tests/cases/revision_b_over_limit.tcl \
	  > $(revb)/revision_b_over_limit.log 2>&1
	grep "changes more cells" $(revb)/revision_b_over_limit.log

$(revb)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/files.tcl flow/platform.tcl $(revb_COMMON)
	mkdir -p $(revb)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(revb) \
	  --lef-files $(shell LEVEL=kura_bank_revb tclsh flow/files.tcl lefs)

$(revb)/6_final.gds: $(revb)/6_final.def $(revb)/klayout.lyt flow/files.tcl
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=kura_bank \
	  -rd in_def=$(abspath $(revb)/6_final.def) \
	  -rd in_files="$(shell LEVEL=kura_bank_revb tclsh flow/files.tcl gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(revb)/klayout.lyt) -rd layer_map="" \
	  -r $(ORFS_UTIL)/def2stream.py > $(revb)/6_gds.log 2>&1 || { tail -n 20 $(revb)/6_gds.log; exit 1; }
	test -s $@

bank-revb-eco: $(revb)/6_3_eco.odb
bank-revb-repair: $(revb)/6_3_repair.odb
bank-revb-swap: $(revb)/6_4_swap.odb
bank-revb-final: $(revb)/6_final.odb $(revb)/6_final.gds $(revb)/reports/6_final_changes.rpt

signoff-bank-revb:
	@$(call signoff_verdict,signoff/kura_bank_revb.toml,build/signoff/kura_bank_revb)

.PHONY: bank-revb-eco bank-revb-repair bank-revb-swap bank-revb-final bank-revb-check-bad signoff-bank-revb
