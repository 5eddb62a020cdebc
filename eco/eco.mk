# The byte-strobe ECO on release 1.0's routed top. The Makefile does not
# include this file: the patches apply to release 1.0's sources, whose RTL
# and bench now hold the byte strobes, and the stage runs at commit 26598d9,
# where the Makefile includes it and the configuration is at
# signoff/srx_top_eco.toml.

ECO_WORK = $(CURDIR)/build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src srx_top_eco-bench srx_top_eco-ci

# The patched copy of the RTL and bench. A file is written only when its
# content changes, so the stages after it run again only then.
eco-src:
	@rm -rf $(ECO_WORK)/src_new
	@mkdir -p $(ECO_WORK)/src_new $(ECO_SRC)
	@cp -r rtl tb $(ECO_WORK)/src_new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_WORK)/src_new < $$patch_file || exit 1; \
	done
	@cd $(ECO_WORK)/src_new && for name in $$(find rtl tb -type f); do \
	  if ! cmp -s $$name $(ECO_SRC)/$$name; then \
	    mkdir -p $(ECO_SRC)/$$(dirname $$name); cp $$name $(ECO_SRC)/$$name; echo "eco-src: $$name"; \
	  fi; \
	done
	@rm -rf $(ECO_WORK)/src_new

srx_top_eco-ci: eco-src
	signoff run eco/srx_top_eco.toml --only lock,design,bench -j 4 --out $(ECO_WORK)/so_ci

srx_top_eco-bench: eco-src
	signoff run eco/srx_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_WORK)/so_bench

# Synthesis of the patched RTL, with the top's own synthesis settings
ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/srx_top/eco
ECO_FILES = $(shell python3 -c "import json; print(' '.join('$(CURDIR)/' + name for name in json.load(open('eco/srx_top_eco.json'))['files']))")
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_FILES)"

.PHONY: srx_top_eco-synth
srx_top_eco-synth: eco-src
	$(ECO_ORFS) $(ECO_RESULTS)/1_2_yosys.v

# The ECO on release 1.0's routed top, on the release's sign-off extraction.
# The router's result depends on its thread count, so it is pinned.
ECO_CORES = 12
ECO_REPORTS = $(ECO_WORK)/reports
RELEASE_SPEF = $(TOP_WORK)/so_full/parasitics
ECO_PATCH_TCL = $(ECO_WORK)/eco_patch.tcl

.PHONY: srx_top_eco-patch srx_top_eco-apply
srx_top_eco-patch: srx_top_eco-synth
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) eco/eco_patch.py --routed $(TOP_RESULTS)/6_final.v --release $(TOP_RESULTS)/1_2_yosys.v \
	  --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(ECO_PATCH_TCL) --summary $(ECO_REPORTS)/eco_patch.txt

srx_top_eco-apply: srx_top_eco-patch
	$(TOP_TIMING) TOP_ROOT=$(CURDIR) ODB=$(TOP_RESULTS)/6_final.odb PATCH=$(ECO_PATCH_TCL) \
	SPEF_SLOW=$(RELEASE_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(RELEASE_SPEF)/fast_1p32V_m40C.spef \
	REPORT_DIR=$(ECO_REPORTS) OUT_ODB=$(ECO_WORK)/eco_routed.odb \
	openroad -no_init -threads $(ECO_CORES) -exit eco/eco_apply.tcl > $(ECO_WORK)/eco_apply.log 2>&1
	$(TOP_TIMING) TOP_ROOT=$(CURDIR) ODB=$(ECO_WORK)/eco_routed.odb REPORT_DIR=$(ECO_REPORTS) \
	OUT_ODB=$(ECO_RESULTS)/5_route.odb \
	openroad -no_init -threads $(ECO_CORES) -exit eco/eco_antenna.tcl > $(ECO_WORK)/eco_antenna.log 2>&1
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

# The final layout and GDS of the ECO, as the flow writes them for the release
.PHONY: srx_top_eco srx_top_eco-signoff srx_top_eco-image
srx_top_eco: srx_top_eco-apply
	$(ECO_ORFS) do-finish do-gds

srx_top_eco-signoff: srx_top_eco
	signoff run eco/srx_top_eco.toml $(TOP_SO_VARS_ECO) --out $(TOP_WORK)/so_eco

TOP_SO_VARS_ECO = -D top=$(ECO_RESULTS) -D release=$(TOP_RESULTS) -D link=$(TOP_LINK_VIEWS) -D link_gds=$(TOP_LINK_GDS)

# Picture of the ECO's routed top for its run record
srx_top_eco-image:
	SRX_ODB=$(ECO_RESULTS)/6_final.odb SRX_IMAGE=runs/srx_top_eco_route.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/scripts/save_layout_image.tcl

# The swept cells in the ECO's [frozen] except list, from the last ECO run.
# Run by hand after a change to the ECO; its output is committed.
.PHONY: srx_top_eco-except
srx_top_eco-except:
	$(PYTHON) eco/frozen_except.py --changes $(ECO_REPORTS)/eco_changes.txt --config eco/srx_top_eco.toml

# Own checks and views of the ECO's top
# The same checks on the byte-strobe ECO's database and its
# sign-off run, with results apart. The partition is release 1.0's. The
# negative cases of the timing and scan checks run on the ECO's top. The X
# check and the idle power runs read the patched RTL and testbench that
# eco-src writes.
OWN_ECO_BUILD ?= build/own_eco
OWN_ECO_TOP_OUT ?= build/top/so_eco
OWN_ECO_TOP_GDS ?= build/top/results/ihp-sg13g2/srx_top/eco/6_final.gds
OWN_ECO_DESIGN ?= eco/srx_top_eco.json
OWN_ECO_VARS = OWN_BUILD=$(OWN_ECO_BUILD) OWN_POWER_BUILD=$(OWN_ECO_BUILD) OWN_TOP_OUT=$(OWN_ECO_TOP_OUT) \
  OWN_TOP_GDS=$(OWN_ECO_TOP_GDS) OWN_DESIGN=$(OWN_ECO_DESIGN) OWN_NEGATIVE_LEVEL=top

own-checks-eco: eco-src
	@$(MAKE) --no-print-directory own-checks $(OWN_ECO_VARS)

own-checks-eco-negative: eco-src
	@$(MAKE) --no-print-directory own-checks-negative $(OWN_ECO_VARS)


# The ECO's top with the partition views of release 1.0, read
# back against the ECO's sign-off run and its flat timing
VIEWS_ECO_OUT ?= build/views_eco
VIEWS_ECO_TOP_FINAL ?= $(TOP_WORK)/results/ihp-sg13g2/srx_top/eco
VIEWS_ECO_TOP_SIGNOFF ?= $(TOP_WORK)/so_eco
VIEWS_ECO_FLAT_TIMING ?= $(OWN_ECO_BUILD)/flat_timing
VIEWS_ECO_VARS = VIEWS_OUT=$(VIEWS_ECO_OUT) VIEWS_TOP_FINAL=$(VIEWS_ECO_TOP_FINAL) \
  VIEWS_TOP_SIGNOFF=$(VIEWS_ECO_TOP_SIGNOFF) VIEWS_FLAT_TIMING=$(VIEWS_ECO_FLAT_TIMING)

views-eco:
	$(MAKE) --no-print-directory views-base $(VIEWS_ECO_VARS)

views-eco-negative:
	$(MAKE) --no-print-directory views-negative $(VIEWS_ECO_VARS)
