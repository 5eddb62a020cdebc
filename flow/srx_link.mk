# srx_link targets, included by the top-level Makefile

SRX_LINK_CORES ?= 8
SRX_LINK_WORK ?= $(CURDIR)/build/link
SRX_LINK_RESULTS = $(SRX_LINK_WORK)/results/ihp-sg13g2/srx_link/base
SRX_LINK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/srx_link/config.mk WORK_HOME=$(SRX_LINK_WORK) \
  NUM_CORES=$(SRX_LINK_CORES)
SRX_LINK_CHECK = openroad -python -no_init -exit scripts/check_floorplan.py \
  --odb $(SRX_LINK_RESULTS)/3_place.odb --netlist $(SRX_LINK_RESULTS)/1_2_yosys.v \
  --config flow/srx_link/config.mk --top-config flow/srx_top/config.mk --top-row flow/srx_top/link_row.tcl

.PHONY: srx_link-synth srx_link-floorplan srx_link-place srx_link-cts srx_link-route \
  srx_link-final srx_link-check srx_link-check-negative srx_link-early srx_link-ci \
  srx_link-signoff srx_link-clean srx_link-sdc srx_link-place-report srx_link-image srx_link-crossings \
  srx_link-clocks srx_link-views srx_link-route-image srx_link-eco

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

# Placed timing in the functional mode at both corners, and the picture
SRX_LINK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRX_LINK_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist

srx_link-place-report: srx_link-place
	SRX_SCRIPTS=$(CURDIR)/flow/scripts SRX_MODE=func SRX_ODB=$(SRX_LINK_RESULTS)/3_place.odb \
	SRX_SDC=$(CURDIR)/constraints/srx_link.sdc PLATFORM_DIR=$(SRX_LINK_PLATFORM) \
	SLOW_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRX_LINK_SRAM_LIB)_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRX_LINK_SRAM_LIB)_fast_1p32V_m55C.lib" \
	openroad -no_init -threads $(SRX_LINK_CORES) -exit flow/scripts/report_timing.tcl \
	  > $(SRX_LINK_WORK)/place_timing.log; status=$$?; cat $(SRX_LINK_WORK)/place_timing.log; exit $$status

srx_link-image: srx_link-place
	SRX_ODB=$(SRX_LINK_RESULTS)/3_place.odb SRX_IMAGE=runs/srx_link_place.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/scripts/save_layout_image.tcl

srx_link-route-image: srx_link-eco
	SRX_ODB=$(SRX_LINK_FINAL)/6_final.odb SRX_IMAGE=runs/srx_link_route.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/scripts/save_layout_image.tcl

# Floorplan and scan targets on the placed design
srx_link-check: srx_link-place
	$(SRX_LINK_CHECK)

# The same checks fed wrong expectations, one at a time: every one must fail
srx_link-check-negative: srx_link-place
	$(SRX_LINK_CHECK) --self-test

srx_link-early: srx_link-place
	signoff run signoff/srx_link.toml --early $(SRX_LINK_RESULTS)/3_place.odb --out $(SRX_LINK_WORK)/so_early

# Crossings need no routing, so they are judged on the placed database
srx_link-crossings: srx_link-place
	signoff run signoff/srx_link.toml --only crossings -D final=build/link/results/ihp-sg13g2/srx_link/base -D stage=3_place --out $(SRX_LINK_WORK)/so_crossings

# What CI runs at every landing for the partition
srx_link-ci: srx_link-check srx_link-check-negative srx_link-early srx_link-crossings

srx_link-signoff: srx_link-eco
	signoff run signoff/srx_link.toml -j $(SRX_LINK_CORES) --out $(SRX_LINK_WORK)/so_full

# ECO on the routed database, as its own flow variant, on sign-off's
# extraction of the routed base layout, then the finishing steps and the GDS
# of ORFS on it
SRX_LINK_FINAL = $(SRX_LINK_WORK)/results/ihp-sg13g2/srx_link/eco
SRX_ECO_REPORTS = $(SRX_LINK_WORK)/reports/ihp-sg13g2/srx_link/eco

srx_link-eco: srx_link-final
	$(MAKE) --no-print-directory $(SRX_LINK_FINAL)/6_final.gds

SRX_ECO_PARASITICS = $(SRX_LINK_WORK)/so_route/parasitics

$(SRX_LINK_FINAL)/6_final.gds: $(SRX_LINK_RESULTS)/5_route.odb flow/srx_link/eco.tcl flow/srx_link/eco_clock_slew.tcl
	rm -rf $(SRX_LINK_FINAL)
	mkdir -p $(SRX_LINK_FINAL) $(SRX_ECO_REPORTS)
	signoff run signoff/srx_link.toml --only parasitics -D final=$(SRX_LINK_RESULTS) --out $(SRX_LINK_WORK)/so_route
	SRX_SCRIPTS=$(CURDIR)/flow/scripts SRX_MODE=flow SRX_SDC=$(CURDIR)/constraints/srx_link.sdc \
	TYP_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRX_LINK_SRAM_LIB)_typ_1p20V_25C.lib" \
	SRX_ECO_IN=$(SRX_LINK_RESULTS)/5_route.odb SRX_ECO_SPEF_TYP=$(SRX_ECO_PARASITICS)/typ_1p20V_25C.spef \
	SRX_ECO_CLOCK_SLEW=0.140 SRX_ECO_UPSIZE=$(SRX_ECO_REPORTS)/clock_upsize.txt \
	openroad -no_init -threads $(SRX_LINK_CORES) -exit flow/srx_link/eco_clock_slew.tcl > $(SRX_ECO_REPORTS)/eco_clock_slew.log
	SRX_SCRIPTS=$(CURDIR)/flow/scripts SRX_FLOW=$(CURDIR)/flow/srx_link SRX_MODE=flow \
	SRX_SDC=$(CURDIR)/constraints/srx_link.sdc PLATFORM_DIR=$(SRX_LINK_PLATFORM) \
	SLOW_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRX_LINK_SRAM_LIB)_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRX_LINK_SRAM_LIB)_fast_1p32V_m55C.lib" \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	SRX_ECO_IN=$(SRX_LINK_RESULTS)/5_route.odb SRX_ECO_OUT=$(SRX_LINK_FINAL)/5_route.odb SRX_ECO_REPORTS=$(SRX_ECO_REPORTS) \
	SRX_ECO_SPEF_SLOW=$(SRX_ECO_PARASITICS)/slow_1p08V_125C.spef SRX_ECO_SPEF_FAST=$(SRX_ECO_PARASITICS)/fast_1p32V_m40C.spef \
	SRX_ECO_UPSIZE=$(SRX_ECO_REPORTS)/clock_upsize.txt \
	openroad -no_init -threads $(SRX_LINK_CORES) -exit flow/srx_link/eco.tcl > $(SRX_ECO_REPORTS)/eco.log
	cp $(SRX_LINK_RESULTS)/5_route.sdc $(SRX_LINK_FINAL)/5_route.sdc
	$(SRX_LINK_ORFS) FLOW_VARIANT=eco do-finish
	$(SRX_LINK_ORFS) FLOW_VARIANT=eco do-gds

srx_link-clean:
	$(SRX_LINK_ORFS) clean_all

# Clock skew and insertion at both corners, on the tree (SRX_CLOCK_STAGE=4_cts)
# or on the extracted final layout (6_final, with its SPEF)
SRX_CLOCK_STAGE ?= 6_final
SRX_CLOCK_REPORT = SRX_SCRIPTS=$(CURDIR)/flow/scripts SRX_MODE=func SRX_SDC=$(CURDIR)/constraints/srx_link.sdc \
  SRX_ODB=$(if $(filter 6_final,$(SRX_CLOCK_STAGE)),$(SRX_LINK_FINAL),$(SRX_LINK_RESULTS))/$(SRX_CLOCK_STAGE).odb \
  PLATFORM_DIR=$(SRX_LINK_PLATFORM) \
  $(if $(filter 6_final,$(SRX_CLOCK_STAGE)),SRX_PARASITICS=spef SRX_SPEF=$(SRX_LINK_FINAL)/6_final.spef)

srx_link-clocks:
	$(SRX_CLOCK_REPORT) SRX_CORNER=slow \
	SRX_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRX_LINK_SRAM_LIB)_slow_1p08V_125C.lib" \
	openroad -no_init -threads $(SRX_LINK_CORES) -exit flow/scripts/clock_report.tcl \
	  > $(SRX_LINK_WORK)/clocks_$(SRX_CLOCK_STAGE)_slow.log
	$(SRX_CLOCK_REPORT) SRX_CORNER=fast \
	SRX_LIB_FILES="$(SRX_LINK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRX_LINK_SRAM_LIB)_fast_1p32V_m55C.lib" \
	openroad -no_init -threads $(SRX_LINK_CORES) -exit flow/scripts/clock_report.tcl \
	  > $(SRX_LINK_WORK)/clocks_$(SRX_CLOCK_STAGE)_fast.log
	grep -h -A2 "insertion" $(SRX_LINK_WORK)/clocks_$(SRX_CLOCK_STAGE)_slow.log $(SRX_LINK_WORK)/clocks_$(SRX_CLOCK_STAGE)_fast.log

# Hand-off views at stable paths for the top. Each timing view is written
# in a session of its own, since with several corners loaded the fast view
# gets the slow clock-to-output, and each from the sign-off command's own
# extraction of that corner (the raw extraction with the corner's
# capacitance scale: slow 1.12, typical 1.0, fast 0.88), not from the flow's
# nominal SPEF. The SPEF of each corner is handed off beside its view, and
# the netlist keeps the antenna diodes, as the layout and sign-off have them.
# A view is copied to the stable path only when its content changes, so
# that the top's stages, which depend on the partition's LEF, are not run
# again for views written afresh from the same layout.
SRX_LINK_VIEWS = $(SRX_LINK_WORK)/views
SRX_VIEWS_NEW = $(SRX_LINK_WORK)/views_new
SRX_VIEWS_WORK = $(SRX_LINK_WORK)/views_work
SRX_VIEWS_RESULTS = $(SRX_VIEWS_WORK)/results/ihp-sg13g2/srx_link/base
SRX_VIEWS_PARASITICS = $(SRX_VIEWS_WORK)/so_parasitics/parasitics
SRX_VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/srx_link/config.mk WORK_HOME=$(SRX_VIEWS_WORK) \
  NUM_CORES=$(SRX_LINK_CORES)
# corner of the flow, then the sign-off command's name for it
SRX_VIEW_CORNERS = fast:fast_1p32V_m40C typ:typ_1p20V_25C slow:slow_1p08V_125C

srx_link-views: srx_link-eco
	rm -rf $(SRX_VIEWS_WORK) $(SRX_VIEWS_NEW)
	mkdir -p $(SRX_VIEWS_RESULTS) $(SRX_VIEWS_NEW) $(SRX_LINK_VIEWS)
	signoff run signoff/srx_link.toml --only parasitics -D final=$(SRX_LINK_FINAL) --out $(SRX_VIEWS_WORK)/so_parasitics
	cp $(SRX_LINK_FINAL)/6_final.odb $(SRX_VIEWS_RESULTS)/
	cp flow/srx_link/views.sdc $(SRX_VIEWS_RESULTS)/6_final.sdc
	for pair in $(SRX_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  test -s $(SRX_VIEWS_PARASITICS)/$$name.spef || exit 1; \
	  cp $(SRX_VIEWS_PARASITICS)/$$name.spef $(SRX_VIEWS_RESULTS)/6_final.spef; \
	  $(SRX_VIEWS_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  grep -q "read_spef .*6_final.spef" $(SRX_VIEWS_WORK)/logs/ihp-sg13g2/srx_link/base/generate_abstract.log || exit 1; \
	  cp $(SRX_VIEWS_PARASITICS)/$$name.spef $(SRX_VIEWS_NEW)/srx_link_$$corner.spef; \
	done
	cp $(SRX_VIEWS_RESULTS)/srx_link.lef $(SRX_VIEWS_RESULTS)/srx_link_fast.lib \
	  $(SRX_VIEWS_RESULTS)/srx_link_typ.lib $(SRX_VIEWS_RESULTS)/srx_link_slow.lib $(SRX_VIEWS_NEW)/
	cp $(SRX_LINK_FINAL)/6_final.gds $(SRX_VIEWS_NEW)/srx_link.gds
	VIEW_ODB=$(SRX_LINK_FINAL)/6_final.odb VIEW_OUT=$(SRX_VIEWS_NEW)/srx_link.v \
	  openroad -no_init -exit flow/scripts/views/write_netlist.tcl > $(SRX_VIEWS_WORK)/netlist.log
	for name in $$(ls $(SRX_VIEWS_NEW)); do \
	  cmp -s $(SRX_VIEWS_NEW)/$$name $(SRX_LINK_VIEWS)/$$name || cp $(SRX_VIEWS_NEW)/$$name $(SRX_LINK_VIEWS)/$$name || exit 1; \
	done
	ls -l $(SRX_LINK_VIEWS)
