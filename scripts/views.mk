# Hand-off views of both levels, built after make signoff

VIEWS_OUT ?= build/views
VIEWS_LINK_ABSTRACT ?= $(SRX_LINK_WORK)/views
# The partition's SPEF of each corner, written beside its abstract
VIEWS_LINK_SPEF ?= $(VIEWS_LINK_ABSTRACT)
VIEWS_LINK_FINAL ?= $(SRX_LINK_FINAL)
VIEWS_LINK_SYNTH ?= $(SRX_LINK_RESULTS)/1_2_yosys.v
VIEWS_LINK_SIGNOFF ?= $(SRX_LINK_WORK)/so_full
VIEWS_TOP_FINAL ?= $(TOP_RESULTS)
VIEWS_TOP_SIGNOFF ?= $(TOP_WORK)/so_full
# The partition Liberty that the top's views are written from and read with
VIEWS_TOP_LINK_LIBS ?= $(VIEWS_OUT)/srx_link
VIEWS_FLAT_TIMING ?= $(OWN_BUILD)/flat_timing
VIEWS_TOLERANCE_PS ?= 5
VIEWS_THREADS ?= 4
# NAME=PATH pairs that the read-back reads in place of a view
VIEWS_REPLACE ?=

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SCRIPTS = flow/scripts/views
# Short name, then the sign-off command's name, which the standard cells'
# Liberty shares, then the SRAM Liberty's name
VIEWS_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
  fast:fast_1p32V_m40C:fast_1p32V_m55C
VIEWS_MODES = func shift

VIEWS_LINK = $(VIEWS_OUT)/srx_link
VIEWS_TOP = $(VIEWS_OUT)/srx_top
VIEWS_LOGS = $(VIEWS_OUT)/logs

VIEWS_CHECK = $(PYTHON) $(VIEWS_SCRIPTS)/check_views.py --root $(CURDIR) \
  --link-signoff $(VIEWS_LINK_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
  --top-link-libs $(VIEWS_TOP_LINK_LIBS) --platform-libs $(VIEWS_PLATFORM)/lib \
  --sram-lib $(VIEWS_SRAM_LIB) --tech-lef $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
  --threads $(VIEWS_THREADS) --jobs $(VIEWS_THREADS)

.PHONY: views views-base views-check views-compare views-negative

views:
	$(MAKE) --no-print-directory views-base

views-base:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_LINK) $(VIEWS_TOP) $(VIEWS_LOGS)
	echo "# view, copy or written, source (scripts/views.mk)" > $(VIEWS_OUT)/manifest.txt
	$(VIEWS_LINK_STEPS)
	$(VIEWS_TOP_STEPS)
	$(VIEWS_CHECK_STEP)
	$(VIEWS_COMPARE_STEP)

# Partition: the abstract as the top reads it, and its constraints
# The abstract's own SDC files are not handed off. They resolve the clock
# references on unextracted typical timing, and read back up to 86 ps away
# from the sign-off slacks. Each mode gets one SDC a corner here, since the
# register nearest the mean clock arrival differs by corner, and no single
# one came within 5 ps of the sign-off command's pick at every corner.
define VIEWS_LINK_STEPS
	for name in srx_link.gds srx_link.lef srx_link.v \
	    srx_link_slow.lib srx_link_typ.lib srx_link_fast.lib \
	    srx_link_slow.spef srx_link_typ.spef srx_link_fast.spef; do \
	  folder=$(VIEWS_LINK_ABSTRACT); \
	  case $$name in *.spef) folder=$(VIEWS_LINK_SPEF);; esac; \
	  test -s $$folder/$$name || { echo "missing: $$folder/$$name"; exit 1; }; \
	  cp $$folder/$$name $(VIEWS_LINK)/$$name; \
	  echo "srx_link/$$name copy $$folder/$$name" >> $(VIEWS_OUT)/manifest.txt; \
	done
	cp $(VIEWS_LINK_SYNTH) $(VIEWS_LINK)/srx_link_synth_prescan.v
	echo "srx_link/srx_link_synth_prescan.v copy $(VIEWS_LINK_SYNTH)" >> $(VIEWS_OUT)/manifest.txt
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    short=$${corner%%:*}; rest=$${corner#*:}; name=$${rest%%:*}; sram=$${rest#*:}; \
	    VIEW_ROOT=$(CURDIR) VIEW_ODB=$(VIEWS_LINK_FINAL)/6_final.odb VIEW_MODE=$$mode VIEW_CORNER=$$name \
	    VIEW_LIBS="$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$$name.lib $(VIEWS_SRAM_LIB)_$$sram.lib" \
	    VIEW_SPEF=$(VIEWS_LINK)/srx_link_$$short.spef VIEW_SDC=constraints/srx_link.sdc \
	    VIEW_OUT=$(VIEWS_LINK)/srx_link_$${mode}_$$short.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_sdc.tcl > $(VIEWS_LOGS)/srx_link_$${mode}_$$short.sdc.log 2>&1 \
	      || { tail -n 5 $(VIEWS_LOGS)/srx_link_$${mode}_$$short.sdc.log; exit 1; }; \
	    echo "srx_link/srx_link_$${mode}_$$short.sdc written constraints/srx_link.sdc" >> $(VIEWS_OUT)/manifest.txt; \
	  done; \
	done
endef

# Top: layout, synthesized netlist and the sign-off command's extraction as
# they are; the final netlist with the antenna diodes; the timing model of each corner in a session of its own, since with
# several corners loaded the fast model gets the slow delays; the LEF
# abstract from the typical session
define VIEWS_TOP_STEPS
	cp $(VIEWS_TOP_FINAL)/6_final.gds $(VIEWS_TOP)/srx_top.gds
	cp $(VIEWS_TOP_FINAL)/1_2_yosys.v $(VIEWS_TOP)/srx_top_synth_prescan.v
	VIEW_ODB=$(VIEWS_TOP_FINAL)/6_final.odb VIEW_OUT=$(VIEWS_TOP)/srx_top.v \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_netlist.tcl > $(VIEWS_LOGS)/srx_top.v.log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/srx_top.v.log; exit 1; }
	printf '%s\n' "srx_top/srx_top.gds copy $(VIEWS_TOP_FINAL)/6_final.gds" \
	  "srx_top/srx_top.v written $(VIEWS_TOP_FINAL)/6_final.odb" \
	  "srx_top/srx_top_synth_prescan.v copy $(VIEWS_TOP_FINAL)/1_2_yosys.v" >> $(VIEWS_OUT)/manifest.txt
	for corner in $(VIEWS_CORNERS); do \
	  short=$${corner%%:*}; rest=$${corner#*:}; name=$${rest%%:*}; \
	  test -s $(VIEWS_TOP_SIGNOFF)/parasitics/$$name.spef || { echo "missing: $(VIEWS_TOP_SIGNOFF)/parasitics/$$name.spef"; exit 1; }; \
	  cp $(VIEWS_TOP_SIGNOFF)/parasitics/$$name.spef $(VIEWS_TOP)/srx_top_$$short.spef; \
	  echo "srx_top/srx_top_$$short.spef copy $(VIEWS_TOP_SIGNOFF)/parasitics/$$name.spef" >> $(VIEWS_OUT)/manifest.txt; \
	  libs="$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$$name.lib $(VIEWS_TOP_LINK_LIBS)/srx_link_$$short.lib"; \
	  VIEW_ROOT=$(CURDIR) VIEW_ODB=$(VIEWS_TOP_FINAL)/6_final.odb VIEW_LIBS="$$libs" \
	  VIEW_SPEF=$(VIEWS_TOP)/srx_top_$$short.spef VIEW_MODE=func VIEW_SDC=constraints/srx_top_func.sdc \
	  VIEW_DESIGN=srx_top VIEW_LIB_OUT=$(VIEWS_TOP)/srx_top_$$short.lib \
	  VIEW_LEF_OUT=$$(test $$short = typ && echo $(VIEWS_TOP)/srx_top.lef) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_model.tcl > $(VIEWS_LOGS)/srx_top_$$short.lib.log 2>&1 \
	    || { tail -n 5 $(VIEWS_LOGS)/srx_top_$$short.lib.log; exit 1; }; \
	  echo "srx_top/srx_top_$$short.lib written $(VIEWS_TOP_FINAL)/6_final.odb" >> $(VIEWS_OUT)/manifest.txt; \
	  for mode in $(VIEWS_MODES); do \
	    VIEW_ROOT=$(CURDIR) VIEW_ODB=$(VIEWS_TOP_FINAL)/6_final.odb VIEW_MODE=$$mode VIEW_CORNER=$$name \
	    VIEW_LIBS="$$libs" VIEW_SPEF=$(VIEWS_TOP)/srx_top_$$short.spef VIEW_SDC=constraints/srx_top_$$mode.sdc \
	    VIEW_OUT=$(VIEWS_TOP)/srx_top_$${mode}_$$short.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_sdc.tcl > $(VIEWS_LOGS)/srx_top_$${mode}_$$short.sdc.log 2>&1 \
	      || { tail -n 5 $(VIEWS_LOGS)/srx_top_$${mode}_$$short.sdc.log; exit 1; }; \
	    echo "srx_top/srx_top_$${mode}_$$short.sdc written constraints/srx_top_$$mode.sdc" >> $(VIEWS_OUT)/manifest.txt; \
	  done; \
	done
	echo "srx_top/srx_top.lef written $(VIEWS_TOP_FINAL)/6_final.odb" >> $(VIEWS_OUT)/manifest.txt
endef

# Read-back of every view, with each mode and corner timed afresh against
# the sign-off figures
VIEWS_CHECK_STEP = $(VIEWS_CHECK) --views $(VIEWS_OUT) --tolerance-ps $(VIEWS_TOLERANCE_PS) \
  $(addprefix --replace ,$(VIEWS_REPLACE)) --out $(VIEWS_OUT)/readback.txt

views-check:
	$(VIEWS_CHECK_STEP)

# The top through the partition abstract against the flat timing check's
# results, which are read, not run again
VIEWS_COMPARE_STEP = $(PYTHON) $(VIEWS_SCRIPTS)/compare_flat.py --flat $(VIEWS_FLAT_TIMING) \
  --top-signoff $(VIEWS_TOP_SIGNOFF) --out $(VIEWS_OUT)/compare.txt

views-compare:
	$(VIEWS_COMPARE_STEP)

# The read-back fed bad views, one at a time: each must fail by measurement
# (exit 1). A read-back that cannot run (exit 2) or passes leaves it failed.
# The doctored SDC asks 10 ps more setup uncertainty on pclk, and the bad
# SPEF is the slow extraction handed off as the fast one.
VIEWS_NEGATIVE = $(VIEWS_OUT)/negative
views-negative:
	rm -rf $(VIEWS_NEGATIVE)
	mkdir -p $(VIEWS_NEGATIVE)
	sed 's/^set_clock_uncertainty -setup 0.3000 pclk$$/set_clock_uncertainty -setup 0.3100 pclk/' \
	  $(VIEWS_LINK)/srx_link_func_slow.sdc > $(VIEWS_NEGATIVE)/srx_link_func_slow.sdc
	! cmp -s $(VIEWS_LINK)/srx_link_func_slow.sdc $(VIEWS_NEGATIVE)/srx_link_func_slow.sdc
	$(VIEWS_CHECK) --views $(VIEWS_OUT) --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  --replace srx_link_func_slow.sdc=$(VIEWS_NEGATIVE)/srx_link_func_slow.sdc \
	  --out $(VIEWS_NEGATIVE)/doctored_sdc.txt; test $$? -eq 1
	$(VIEWS_CHECK) --views $(VIEWS_OUT) --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  --replace srx_top_fast.spef=$(VIEWS_TOP)/srx_top_slow.spef \
	  --out $(VIEWS_NEGATIVE)/swapped_spef.txt; test $$? -eq 1
	grep -h "^FAIL\|^VIEWS" $(VIEWS_NEGATIVE)/doctored_sdc.txt $(VIEWS_NEGATIVE)/swapped_spef.txt
