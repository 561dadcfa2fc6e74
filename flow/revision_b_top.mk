# Revision B of the top: the bank's engineering change on Revision A's final top, with the four banks as the views
# of the bank's Revision B
# REVB_TOP_START names Revision A's final stage of the top, so that the change can start from a copy of another build
# folder. The detailed routes run in sessions of their own (flow/route_eco_route.tcl).
REVB_TOP_START ?= build/kura_emt/6_final
topb := build/kura_emt_revb
topb_VIEWS := build/kura_bank_revb/views
topb_ENV = LEVEL=kura_emt_revb BUILD_DIR=$(topb) SDC_FILE=$(topb)/func.sdc BANK_VIEWS=$(topb_VIEWS)
topb_COMMON = flow/setup.tcl flow/platform.tcl flow/kura_emt/settings.tcl flow/kura_emt_revb/settings.tcl \
  $(topb_VIEWS)/kura_bank.lef $(foreach corner,slow fast typical,$(topb_VIEWS)/kura_bank_$(corner).lib)
topb_ROUTE = flow/route_eco_route.tcl

$(topb)/6_3_eco_placed.odb: $(REVB_TOP_START).odb $(foreach corner,slow fast typical,$(REVB_TOP_START)_$(corner).spef) \
    $(topb)/func.sdc $(topb_COMMON) $(revb_SCRIPTS) flow/revision_b.tcl
	$(topb_ENV) ECO_START=$(REVB_TOP_START).odb CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit \
	  flow/revision_b.tcl > $(topb)/6_3_eco.log 2>&1 || { tail -n 20 $(topb)/6_3_eco.log; exit 1; }
	grep "^Revision A:\|^after \|swaps:\|^cells \|^wires removed" $(topb)/6_3_eco.log

$(topb)/6_3_eco.odb: $(topb)/6_3_eco_placed.odb $(topb_COMMON) $(topb_ROUTE) flow/route_access.tcl
	$(topb_ENV) ROUTE_STAGE=6_3_eco $(OPENROAD) -no_init -exit $(topb_ROUTE) > $(topb)/6_3_route.log 2>&1 \
	  || { tail -n 20 $(topb)/6_3_route.log; exit 1; }
	grep "^nets without wires\|^attempt \|Number of violations" $(topb)/6_3_route.log | tail -n 3

$(topb)/6_3_eco.spef: $(topb)/6_3_eco.odb $(topb_COMMON) flow/extract.tcl flow/net_names.tcl
	$(topb_ENV) EXTRACT_STAGE=6_3_eco $(OPENROAD) -no_init -exit flow/extract.tcl > $(topb)/6_3_extract.log 2>&1 \
	  || { tail -n 20 $(topb)/6_3_extract.log; exit 1; }

# nets that the reroute took over the limit, on the extracted wires
$(topb)/6_3_repair_placed.odb: $(topb)/6_3_eco.odb $(topb)/6_3_eco.spef $(topb)/func.sdc $(topb_COMMON) \
    $(revb_SCRIPTS) flow/revision_b_repair.tcl
	$(topb_ENV) ECO_START=$(REVB_TOP_START).odb CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit \
	  flow/revision_b_repair.tcl > $(topb)/6_3_repair.log 2>&1 || { tail -n 20 $(topb)/6_3_repair.log; exit 1; }
	grep "^change stage\|^nets \|^after \|swaps:\|^cells \|^wires removed" $(topb)/6_3_repair.log

$(topb)/6_3_repair.odb: $(topb)/6_3_repair_placed.odb $(topb_COMMON) $(topb_ROUTE) flow/route_access.tcl
	$(topb_ENV) ROUTE_STAGE=6_3_repair $(OPENROAD) -no_init -exit $(topb_ROUTE) > $(topb)/6_3_repair_route.log 2>&1 \
	  || { tail -n 20 $(topb)/6_3_repair_route.log; exit 1; }
	grep "^nets without wires\|^attempt \|Number of violations" $(topb)/6_3_repair_route.log | tail -n 3

$(topb)/6_3_repair.spef: $(topb)/6_3_repair.odb $(topb_COMMON) flow/extract.tcl flow/net_names.tcl
	$(topb_ENV) EXTRACT_STAGE=6_3_repair $(OPENROAD) -no_init -exit flow/extract.tcl > $(topb)/6_3_repair_extract.log \
	  2>&1 || { tail -n 20 $(topb)/6_3_repair_extract.log; exit 1; }

$(topb)/6_4_swap.odb: $(topb)/6_3_repair.odb $(topb)/6_3_repair.spef $(topb)/func.sdc $(topb_COMMON) flow/vt_swap.tcl \
    flow/report.tcl flow/net_names.tcl
	$(topb_ENV) SWAP_FROM=6_3_repair CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit flow/vt_swap.tcl \
	  > $(topb)/6_4_swap.log 2>&1 || { tail -n 20 $(topb)/6_4_swap.log; exit 1; }
	grep "moved to\|hold swaps" $(topb)/6_4_swap.log
	cat $(topb)/reports/6_4_swap_summary.rpt

$(topb)/6_final.odb $(topb)/6_final.def $(topb)/6_final.v $(topb)/6_final.sdc \
    $(foreach corner,slow fast typical,$(topb)/6_final_$(corner).spef) &: $(topb)/6_4_swap.odb $(topb)/func.sdc \
    $(topb_COMMON) flow/final.tcl flow/report.tcl flow/net_names.tcl
	$(topb_ENV) ROUTED_STAGE=6_4_swap CORNERS="$(TIMING_CORNERS) typical" $(OPENROAD) -no_init -exit flow/final.tcl \
	  > $(topb)/6_final.log 2>&1 || { tail -n 20 $(topb)/6_final.log; exit 1; }
	cat $(topb)/reports/6_final_summary.rpt

# cells added, resized and moved since Revision A, held to the change's limits
$(topb)/reports/6_final_changes.rpt: $(topb)/6_final.odb $(REVB_TOP_START).odb $(topb_COMMON) \
    flow/revision_b_check.tcl flow/revision_b_count.tcl
	$(topb_ENV) ECO_START=$(REVB_TOP_START).odb $(OPENROAD) -no_init -exit flow/revision_b_check.tcl \
	  > $(topb)/6_final_changes.log 2>&1 || { tail -n 20 $(topb)/6_final_changes.log; exit 1; }
	grep "^cells added" $(topb)/6_final_changes.log

$(topb)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/files.tcl flow/platform.tcl $(topb_COMMON)
	mkdir -p $(topb)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(topb) \
	  --lef-files $(shell LEVEL=kura_emt_revb tclsh flow/files.tcl lefs)

# The GDS takes in the routed banks of Revision B, and the register files are empty fakeregfile cells.
$(topb)/6_final.gds: $(topb)/6_final.def $(topb)/klayout.lyt flow/files.tcl build/kura_bank_revb/6_final.gds
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=kura_emt \
	  -rd in_def=$(abspath $(topb)/6_final.def) \
	  -rd in_files="$(shell LEVEL=kura_emt_revb tclsh flow/files.tcl gds) $(abspath build/kura_bank_revb/6_final.gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(topb)/klayout.lyt) -rd layer_map="" \
	  -r $(ORFS_UTIL)/def2stream.py > $(topb)/6_gds.log 2>&1 || { tail -n 20 $(topb)/6_gds.log; exit 1; }
	test -s $@

top-revb-eco: $(topb)/6_3_eco.odb
top-revb-repair: $(topb)/6_3_repair.odb
top-revb-swap: $(topb)/6_4_swap.odb
top-revb-final: $(topb)/6_final.odb $(topb)/6_final.gds $(topb)/reports/6_final_changes.rpt

signoff-top-revb:
	@$(call signoff_verdict,signoff/kura_emt_revb.toml,build/signoff/kura_emt_revb)

.PHONY: top-revb-eco top-revb-repair top-revb-swap top-revb-final signoff-top-revb
