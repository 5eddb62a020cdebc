# The project's own sign-off checks, beside the signoff command

OWN = scripts/own
OWN_PYTHON ?= python3
OWN_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# Where the checks take their inputs while trying them on an earlier
# database, e.g. OWN_STA_INPUTS="--netlists TOP.v LINK.v"
OWN_STA_INPUTS ?=
# Likewise for the idle power check, e.g. OWN_POWER_INPUTS="--top-netlist
# TOP.v --link-netlist LINK.v --no-parasitics"
OWN_POWER_INPUTS ?=
OWN_LINK_ODB ?= build/link/results/ihp-sg13g2/srx_link/eco/6_final.odb
OWN_TOP_GDS ?= build/top/results/ihp-sg13g2/srx_top/base/6_final.gds
OWN_TIMEOUT = timeout 14400

# Where the checks write, the sign-off runs and design that they read, and
# whether the negative cases of the timing and scan checks run on the
# partition alone (link) or on the whole top (top).
OWN_BUILD ?= build/own
OWN_POWER_BUILD ?= build/power
OWN_TOP_OUT ?= build/top/so_full
OWN_LINK_OUT ?= build/link/so_full
OWN_DESIGN ?= design.json
OWN_NEGATIVE_LEVEL ?= link
export OWN_BUILD OWN_POWER_BUILD OWN_TOP_OUT OWN_LINK_OUT OWN_DESIGN

OWN_CHECKS = own-flat-timing own-clock-tree own-reset-timing own-clock-slew own-utilization \
  own-scan-shift own-x-check own-idle-power own-tm2-spacing own-antenna-strict
OWN_NEGATIVES = $(addsuffix -negative,$(OWN_CHECKS))

.PHONY: own-checks own-checks-negative $(OWN_CHECKS) $(OWN_NEGATIVES)

# Every check runs, and the last line counts them
own-checks:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/checks.log
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "check $$check $$result" | tee -a $(OWN_BUILD)/checks.log; \
	done; \
	echo "own checks: $$passed passed, $$failed failed" | tee -a $(OWN_BUILD)/checks.log; \
	test $$failed -eq 0

# Each negative target passes only when its check fails by measurement on
# the bad input (exit 1). A check that cannot run (exit 2), times out or
# passes leaves it failed.
own-checks-negative:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/negatives.log
	@shown=0; missed=0; \
	for check in $(OWN_NEGATIVES); do \
	  if $(MAKE) --no-print-directory $$check; then result="failed as it must"; shown=$$((shown + 1)); \
	  else result="NOT SHOWN"; missed=$$((missed + 1)); fi; \
	  echo "negative $$check $$result" | tee -a $(OWN_BUILD)/negatives.log; \
	done; \
	echo "own negatives: $$shown shown, $$missed not shown" | tee -a $(OWN_BUILD)/negatives.log; \
	test $$missed -eq 0

# Flat timing, clock tree, resets and clock slew of srx_top with its four
# partitions, both modes at both corners
own-flat-timing:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py flat_timing $(OWN_STA_INPUTS)

own-clock-tree:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py clock_tree $(OWN_STA_INPUTS)

own-reset-timing:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py reset_timing $(OWN_STA_INPUTS)

own-clock-slew:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py clock_slew $(OWN_STA_INPUTS)

own-utilization:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/utilization.py --odb $(OWN_LINK_ODB)

own-scan-shift:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/scan_shift.py

own-x-check:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/x_check.py

own-idle-power:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/idle_power.py $(OWN_POWER_INPUTS)

own-tm2-spacing:
	$(OWN_TIMEOUT) $(OWN_KLAYOUT_PYTHON) $(OWN)/tm2_spacing.py --gds $(OWN_TOP_GDS)

# Antenna ratios of the whole die with the diode credit of the kit's deck
# taken away, as the sign-off command's guidance for this kit gives it
own-antenna-strict:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/antenna_strict.py --gds $(OWN_TOP_GDS)

# Recovery and removal tables of the reset note, written between its marker
# lines from the own reset check's output of this build, or of the run that
# RESET_TABLES_FROM names
RESET_TABLES_FROM ?= $(OWN_BUILD)/reset_timing
RESET_TABLES_NOTE ?= doc/reset_and_clock_stop.rst

.PHONY: reset-tables
reset-tables:
	$(OWN_PYTHON) $(OWN)/reset_table.py --folder $(RESET_TABLES_FROM) --note $(RESET_TABLES_NOTE)

# Negative cases. Those that need a database run at OWN_NEGATIVE_LEVEL.
own-flat-timing-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py flat_timing --level $(OWN_NEGATIVE_LEVEL) --modes func $(OWN_STA_INPUTS) \
	  --extra-sdc $(OWN)/negative/derate.sdc --tag _negative; \
	  test $$? -eq 1

own-clock-tree-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py clock_tree --level $(OWN_NEGATIVE_LEVEL) --modes func $(OWN_STA_INPUTS) \
	  --extra-sdc $(OWN)/negative/slow_clock_cells.sdc --tag _negative; \
	  test $$? -eq 1

own-reset-timing-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py reset_timing --level $(OWN_NEGATIVE_LEVEL) --modes func $(OWN_STA_INPUTS) \
	  --extra-sdc $(OWN)/negative/derate.sdc --tag _negative; \
	  test $$? -eq 1

own-clock-slew-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/flat_sta.py clock_slew --level $(OWN_NEGATIVE_LEVEL) --modes func $(OWN_STA_INPUTS) \
	  --sdc-dir $(OWN)/negative/slew --tag _negative; \
	  test $$? -eq 1

own-utilization-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/utilization.py --odb $(OWN_LINK_ODB) --target 40 --tag _negative; \
	  test $$? -eq 1

own-scan-shift-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/scan_shift.py --level $(OWN_NEGATIVE_LEVEL) --negative --tag _negative; \
	  test $$? -eq 1

own-x-check-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/x_check.py --negative --rtl-only --tag _negative; \
	  test $$? -eq 1

# The workload's activity stands for idle too, so the ratio is 100%
own-idle-power-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/idle_power.py $(OWN_POWER_INPUTS) --negative --tag _negative; \
	  test $$? -eq 1

own-tm2-spacing-negative:
	$(OWN_TIMEOUT) $(OWN_KLAYOUT_PYTHON) $(OWN)/tm2_spacing.py --negative --tag _negative; \
	  test $$? -eq 1

# A report with one marker at a ratio of 300
own-antenna-strict-negative:
	$(OWN_TIMEOUT) $(OWN_PYTHON) $(OWN)/antenna_strict.py --negative --tag _negative; \
	  test $$? -eq 1
