# goatsucker-srx: build, test and sign off both levels
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

.DEFAULT_GOAL := help

include flow/srx_link.mk
include scripts/signoff.mk
include scripts/views.mk
include tests/proofs/proofs.mk

# Top flow
TOP_CORES ?= 4
TOP_WORK = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/srx_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/srx_top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) LINK_RESULTS=$(TOP_LINK_VIEWS) LINK_GDS=$(TOP_LINK_GDS)

# Partition abstract with its clock tree, written beside the top's own build
ABSTRACT_WORK = $(TOP_WORK)/link_abstract
ABSTRACT_RESULTS = $(ABSTRACT_WORK)/results/ihp-sg13g2/srx_link/base
ABSTRACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/srx_link/config.mk WORK_HOME=$(ABSTRACT_WORK) \
  NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=4_cts

# The top reads the partition's hand-off views once they exist. Until then
# it reads the abstract of the partition after its clock tree, whose clock
# pins carry the partition's own insertion for the top's tree to balance.
LINK_VIEWS = $(SRX_LINK_WORK)/views
ifeq ($(wildcard $(LINK_VIEWS)/srx_link_slow.lib),)
TOP_LINK_VIEWS = $(ABSTRACT_RESULTS)
TOP_LINK_GDS = $(SRX_LINK_RESULTS)/6_final.gds
TOP_VIEWS = $(ABSTRACT_RESULTS)/srx_link_slow.lib
else
TOP_LINK_VIEWS = $(LINK_VIEWS)
TOP_LINK_GDS = $(LINK_VIEWS)/srx_link.gds
TOP_VIEWS =
endif

# The sign-off command judges the databases of this build, wherever
# TOP_WORK and LINK_VIEWS put them
TOP_SO_VARS = -D top=$(TOP_RESULTS) -D link=$(TOP_LINK_VIEWS) -D link_gds=$(TOP_LINK_GDS)

.PHONY: help test model model-faults synth place signoff \
  srx_top-synth srx_top-sdc srx_top-floorplan srx_top-place srx_top-cts srx_top-route \
  srx_top-final srx_top-early srx_top-bench srx_top-signoff srx_top-placed-abstract srx_top-place-timing srx_top-link-views \
  srx_top-clocks srx_top-tm2 srx_top-image srx_top-clock-image srx_top-eco srx_top-eco-round srx_top-wire-rc \
  srx_link-bench model-tests srx_top-check

help:
	@echo "make test     what CI runs: benches, partition placement and its checks, early runs"
	@echo "make model    the Murphi models of the line handoff"
	@echo "make synth    both levels to netlists"
	@echo "make place    both levels to placed databases"
	@echo "make signoff  both levels to GDS, the signoff runs and the own checks"
	@echo "make views    the hand-off views, after make signoff"

# Every step runs, and the last line counts them
TEST_STEPS = model-tests srx_link-bench srx_top-bench srx_link-place srx_link-check \
  srx_link-check-negative srx_link-early srx_top-early

test:
	@mkdir -p build
	@rm -f build/test_steps.log
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "step $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a build/test_steps.log; \
	done; \
	echo "$$passed passed, $$failed failed" | tee build/test_summary.txt; \
	test $$failed -eq 0

model-tests:
	$(PYTHON) -m pytest -q tests

srx_link-bench:
	signoff run signoff/srx_link.toml --only lock,design,bench,coverage,mutants -j 8 --out build/link/so_bench

srx_top-bench:
	signoff run signoff/srx_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(TOP_WORK)/so_bench

# The line handoff models, outside CI (Debian package rumur)
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model faults

synth: srx_link-synth srx_top-synth

place: srx_link-place srx_top-place

# Each level is started afresh, so the top picks up the partition's final
# views. The reset note's tables come from this build's own reset check.
signoff:
	$(MAKE) srx_link-signoff
	$(MAKE) srx_top-link-views
	$(MAKE) srx_top-signoff
	$(MAKE) srx_top-check
	$(MAKE) own-checks
	$(MAKE) reset-tables
	$(MAKE) own-checks-negative

# ORFS copies the SDC only when it synthesizes. A changed SDC is copied in
# here, so that every stage from the netlist's database on reads it.
srx_top-sdc:
	@if [ -f $(TOP_RESULTS)/1_2_yosys.sdc ] && \
	    ! cmp -s constraints/srx_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; then \
	  cp constraints/srx_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; \
	fi

srx_top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

srx_top-early: srx_top-synth
	signoff run signoff/srx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/so_early

# The abstract of the partition after its clock tree, one corner a session
$(ABSTRACT_RESULTS)/srx_link_slow.lib: $(SRX_LINK_RESULTS)/4_cts.odb
	mkdir -p $(ABSTRACT_RESULTS)
	cp $(SRX_LINK_RESULTS)/4_cts.odb $(SRX_LINK_RESULTS)/4_cts.sdc $(ABSTRACT_RESULTS)/
	$(ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=typ do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=slow do-generate_abstract

srx_top-placed-abstract: $(ABSTRACT_RESULTS)/srx_link_slow.lib

# The partition's hand-off views
srx_top-link-views:
	$(MAKE) srx_link-views

srx_top-floorplan: srx_top-synth srx_top-sdc $(TOP_VIEWS)
	$(TOP_ORFS) floorplan

srx_top-place: srx_top-floorplan
	$(TOP_ORFS) place

# Placed timing by clock, at both corners
TOP_TIMING = SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LINK_VIEWS)/srx_link_slow.lib" \
  FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_LINK_VIEWS)/srx_link_fast.lib" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SDC=constraints/srx_top_func.sdc

srx_top-place-timing:
	$(TOP_TIMING) ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit flow/srx_top/report_timing.tcl \
	  > $(TOP_WORK)/place_timing.rpt
	head -n 13 $(TOP_WORK)/place_timing.rpt

# Clock insertion and skew over top and partitions, one corner a session, on
# the tree (TOP_CLOCK_STAGE=4_cts) or on the extracted final layout
TOP_CLOCK_STAGE ?= 6_final
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_CLOCKS = TOP_ROOT=$(CURDIR) ODB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb SDC=constraints/srx_top_func.sdc \
  PLATFORM_DIR=$(TOP_PLATFORM) $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),SPEF=$(TOP_RESULTS)/6_final.spef)

srx_top-clocks:
	$(TOP_CLOCKS) CORNER=slow LINK_LIB=$(TOP_LINK_VIEWS)/srx_link_slow.lib \
	LIB_FILES="$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LINK_VIEWS)/srx_link_slow.lib" \
	openroad -no_init -exit flow/srx_top/clock_report.tcl > $(TOP_WORK)/clocks_$(TOP_CLOCK_STAGE)_slow.log
	$(TOP_CLOCKS) CORNER=fast LINK_LIB=$(TOP_LINK_VIEWS)/srx_link_fast.lib \
	LIB_FILES="$(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_LINK_VIEWS)/srx_link_fast.lib" \
	openroad -no_init -exit flow/srx_top/clock_report.tcl > $(TOP_WORK)/clocks_$(TOP_CLOCK_STAGE)_fast.log
	grep -h " max \|port registers" $(TOP_WORK)/clocks_$(TOP_CLOCK_STAGE)_slow.log $(TOP_WORK)/clocks_$(TOP_CLOCK_STAGE)_fast.log

# TopMetal2 wide-line spacing on the final layout, after the check has been
# seen to fail on its own bad cases
srx_top-tm2:
	openroad -python -no_init -exit flow/srx_top/tm2_spacing.py --self-test
	openroad -python -no_init -exit flow/srx_top/tm2_spacing.py --odb $(TOP_RESULTS)/6_final.odb

# Post-route rounds on sign-off's own extraction of the routed layout: the
# partitions' pclk pin drivers are upsized, setup, hold, capacitance and
# slew are repaired, the changed nets routed again, then the final layout
# and its GDS written afresh. The clock pins over the slew limit at the
# typical corner are listed in clock_slew.log. A second round repairs on the
# extraction of the first round's routing: in the fourth whole run the
# first round's routing shortened a detoured clock net into u_link0, so that
# the hold delay it had added on that partition's inputs then missed setup
# by 0.34 ns.
# The rounds run once on each routed layout: the stamp is newer than the
# flow's 5_route.odb once they have run.
TOP_ECO_ROUNDS ?= 2
TOP_SPEF = $(TOP_WORK)/so_route/parasitics
TOP_ECO_DONE = $(TOP_WORK)/eco.done
srx_top-eco: srx_top-final
	@if [ -f $(TOP_ECO_DONE) ] && [ $(TOP_ECO_DONE) -nt $(TOP_RESULTS)/5_route.odb ]; then \
	  echo "srx_top-eco: already applied to this routed layout"; \
	else \
	  for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	    $(MAKE) --no-print-directory srx_top-eco-round ECO_ROUND=$$round || exit 1; \
	  done; \
	  touch $(TOP_ECO_DONE); \
	fi

ECO_ROUND ?= 1
srx_top-eco-round:
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/5_route_before_eco$(ECO_ROUND).odb
	signoff run signoff/srx_top.toml $(TOP_SO_VARS) --only parasitics --out $(TOP_WORK)/so_route
	TOP_ROOT=$(CURDIR) ODB=$(TOP_RESULTS)/6_final.odb SDC=constraints/srx_top_func.sdc \
	TYP_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_LINK_VIEWS)/srx_link_typ.lib" \
	SPEF_TYP=$(TOP_SPEF)/typ_1p20V_25C.spef CLOCK_PINS=$(TOP_WORK)/clock_pins.txt \
	openroad -no_init -exit flow/srx_top/clock_slew.tcl > $(TOP_WORK)/clock_slew$(ECO_ROUND).log
	$(TOP_TIMING) TOP_ROOT=$(CURDIR) ODB=$(TOP_WORK)/5_route_before_eco$(ECO_ROUND).odb \
	SPEF_SLOW=$(TOP_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(TOP_SPEF)/fast_1p32V_m40C.spef \
	REPORT_DIR=$(TOP_WORK) OUT_ODB=$(TOP_RESULTS)/5_route.odb CLOCK_PINS=$(TOP_WORK)/clock_pins.txt \
	openroad -no_init -threads $(TOP_CORES) -exit flow/srx_top/eco_repair.tcl > $(TOP_WORK)/eco$(ECO_ROUND).log
	$(TOP_ORFS) do-finish do-gds

# Wire RC of the top's flow, fitted to sign-off's typical extraction of the
# routed top. Run by hand after a whole top run; its output is committed.
srx_top-wire-rc:
	openroad -python -no_init -exit scripts/flow/wire_lengths.py $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/wire_lengths.txt
	$(PYTHON) scripts/flow/fit_wire_rc.py --lengths $(TOP_WORK)/wire_lengths.txt \
	  --spef $(TOP_WORK)/so_full/parasitics/typ_1p20V_25C.spef \
	  --lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef --source "$(WIRE_RC_SOURCE)" --out flow/srx_top/wire_rc.tcl
WIRE_RC_SOURCE ?= the routed srx_top in $(TOP_WORK), with its sign-off extraction at the typical corner

# Picture of the routed top for its run record
srx_top-image:
	SRX_ODB=$(TOP_RESULTS)/6_final.odb SRX_IMAGE=runs/srx_top_route.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/scripts/save_layout_image.tcl

# Picture of the top's pclk and aclk trees as routed
srx_top-clock-image:
	openroad -python -no_init -exit flow/srx_top/clock_picture.py $(TOP_RESULTS)/6_final.odb runs/srx_top_clocks.png

srx_top-cts: srx_top-place
	$(TOP_ORFS) cts

srx_top-route: srx_top-cts
	$(TOP_ORFS) route

srx_top-final: srx_top-route
	$(TOP_ORFS) finish

# The partition's floorplan checks, with the channels measured on the top's
# final layout
srx_top-check:
	$(SRX_LINK_CHECK) --top-odb $(TOP_RESULTS)/6_final.odb

srx_top-signoff: srx_top-eco
	signoff run signoff/srx_top.toml $(TOP_SO_VARS) --out $(TOP_WORK)/so_full
