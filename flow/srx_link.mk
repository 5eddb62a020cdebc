# srx_link targets, included by the top-level Makefile

SRX_LINK_CORES ?= 4
SRX_LINK_WORK ?= $(CURDIR)/build/link
SRX_LINK_RESULTS = $(SRX_LINK_WORK)/results/ihp-sg13g2/srx_link/base
SRX_LINK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/srx_link/config.mk WORK_HOME=$(SRX_LINK_WORK) \
  NUM_CORES=$(SRX_LINK_CORES)
SRX_LINK_CHECK = openroad -python -no_init -exit scripts/check_floorplan.py \
  --odb $(SRX_LINK_RESULTS)/3_place.odb --netlist $(SRX_LINK_RESULTS)/1_2_yosys.v \
  --config flow/srx_link/config.mk

.PHONY: srx_link-synth srx_link-floorplan srx_link-place srx_link-cts srx_link-route \
  srx_link-final srx_link-check srx_link-check-negative srx_link-early srx_link-ci \
  srx_link-signoff srx_link-clean srx_link-sdc

srx_link-synth:
	$(SRX_LINK_ORFS) synth

# ORFS copies the SDC only when it synthesizes. A changed SDC is copied in
# here, so that every stage from the netlist's database on reads it.
srx_link-sdc:
	@if [ -f $(SRX_LINK_RESULTS)/1_2_yosys.sdc ] && \
	    ! cmp -s constraints/srx_link.sdc $(SRX_LINK_RESULTS)/1_2_yosys.sdc; then \
	  cp constraints/srx_link.sdc $(SRX_LINK_RESULTS)/1_2_yosys.sdc; \
	fi

srx_link-floorplan: srx_link-synth srx_link-sdc
	$(SRX_LINK_ORFS) floorplan

srx_link-place: srx_link-floorplan
	$(SRX_LINK_ORFS) place

srx_link-cts: srx_link-place
	$(SRX_LINK_ORFS) cts

srx_link-route: srx_link-cts
	$(SRX_LINK_ORFS) route

srx_link-final: srx_link-route
	$(SRX_LINK_ORFS) finish

# Floorplan and scan targets on the placed design
srx_link-check: srx_link-place
	$(SRX_LINK_CHECK)

# The same checks fed wrong expectations, one at a time: every one must fail
srx_link-check-negative: srx_link-place
	$(SRX_LINK_CHECK) --self-test

srx_link-early: srx_link-place
	signoff run signoff/srx_link.toml --early $(SRX_LINK_RESULTS)/3_place.odb --out $(SRX_LINK_WORK)/so_early

# What CI runs at every landing for the partition
srx_link-ci: srx_link-check srx_link-check-negative srx_link-early

srx_link-signoff: srx_link-final
	signoff run signoff/srx_link.toml --out $(SRX_LINK_WORK)/so_full

srx_link-clean:
	$(SRX_LINK_ORFS) clean_all
