CHECKS_DIR = build/checks
CHECK_CORNERS = SS TT FF
STA ?= sta

.PHONY: clock-report clock-report-bad slvt-share slvt-share-bad scan-shift scan-shift-bad scan-shift-mission-bad \
  compare-instances compare-instances-bad compare-instances-early-model-bad compare-instances-dev-views \
  power-sources power-sources-bad

# the checks read the databases as they stand and build none, so that a check never starts the flow

# clock insertion and skew, one corner a session
CLOCK_DB ?= $(FLOW_BUILD_DIR)/cts.odb
CLOCK_SPEF ?=

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CORNER=$$corner MODE=$$mode $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -h "^PASS\|^FAIL\|^clock\|^clk \|^hclk \|^Error" $(CHECKS_DIR)/clock_report/$${corner}_$$mode.log; \
	done; done; exit $$status

# the check must fail on a copy of the tree with one leaf buffer moved to the far corner of the core
CLOCK_BAD_DB = $(CHECKS_DIR)/clock_report/bad.odb

clock-report-bad:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@CLOCK_DB=$(CLOCK_DB) BAD_DB=$(CLOCK_BAD_DB) $(OPENROAD) -no_init -exit tests/cases/clock_report/detour.tcl \
	  > $(CHECKS_DIR)/clock_report/detour.log 2>&1 || { tail -5 $(CHECKS_DIR)/clock_report/detour.log; exit 1; }
	@grep "^detour" $(CHECKS_DIR)/clock_report/detour.log
	@CLOCK_DB=$(CLOCK_BAD_DB) CORNER=SS $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clock_report/bad_SS.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^clk \|^hclk \|^Error" $(CHECKS_DIR)/clock_report/bad_SS.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL clk_skew" $(CHECKS_DIR)/clock_report/bad_SS.log \
	    || ! grep -q "^FAIL clk_insertion" $(CHECKS_DIR)/clock_report/bad_SS.log \
	    || ! grep -q "^FAIL clock_pin_slew" $(CHECKS_DIR)/clock_report/bad_SS.log; then \
	    echo "clock-report-bad: the detour was not caught"; exit 1; fi; \
	  echo "clock-report-bad: the check fails as expected"

# Vt mix of the logic cells
SLVT_DB ?= $(FLOW_BUILD_DIR)/place.odb

slvt-share:
	@mkdir -p $(CHECKS_DIR)/slvt_share
	@SLVT_DB=$(SLVT_DB) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt_share/slvt_share.log 2>&1; \
	  status=$$?; sed -n '/^Vt mix/,$$p' $(CHECKS_DIR)/slvt_share/slvt_share.log; grep "^Error" $(CHECKS_DIR)/slvt_share/slvt_share.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS slvt_share" $(CHECKS_DIR)/slvt_share/slvt_share.log

# the check must fail on a copy with 40% of the logic cells swapped to SLVT
SLVT_BAD_DB = $(CHECKS_DIR)/slvt_share/bad.odb

slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_share
	@SLVT_DB=$(SLVT_DB) BAD_DB=$(SLVT_BAD_DB) $(OPENROAD) -no_init -exit tests/cases/slvt_share/make_bad.tcl \
	  > $(CHECKS_DIR)/slvt_share/make_bad.log 2>&1 || { tail -5 $(CHECKS_DIR)/slvt_share/make_bad.log; exit 1; }
	@grep "^make_bad" $(CHECKS_DIR)/slvt_share/make_bad.log
	@SLVT_DB=$(SLVT_BAD_DB) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt_share/bad.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^Error" $(CHECKS_DIR)/slvt_share/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL slvt_share" $(CHECKS_DIR)/slvt_share/bad.log; then \
	    echo "slvt-share-bad: the SLVT copy was not caught"; exit 1; fi; \
	  echo "slvt-share-bad: the check fails as expected"

# scan shift through every chain of the stitched netlist, then both resets, bypass words, a register read and one
# symbol of a model case in mission mode
SCAN_DB ?= $(FLOW_BUILD_DIR)/place.odb
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

scan-shift:
	@SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_DIR) bash scripts/scan_shift/run.sh

# the check must fail on a netlist with two scan inputs of chain 3 swapped, and on that chain alone
SCAN_BAD_DIR = $(SCAN_DIR)/bad

scan-shift-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	@SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_NETLIST=$(SCAN_BAD_DIR)/pimc.v \
	  $(OPENROAD) -no_init -exit tests/cases/scan_shift/break.tcl > $(SCAN_BAD_DIR)/break.log 2>&1 \
	  || { tail -5 $(SCAN_BAD_DIR)/break.log; exit 1; }
	@grep "^break" $(SCAN_BAD_DIR)/break.log
	@SCAN_NETLIST=$(SCAN_BAD_DIR)/pimc.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_BAD_DIR) \
	  bash scripts/scan_shift/run.sh > $(SCAN_BAD_DIR)/run.log 2>&1; status=$$?; \
	  grep "^chain\|^FAIL\|^PASS" $(SCAN_BAD_DIR)/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^MISMATCH chain 3 " $(SCAN_BAD_DIR)/run.log \
	    || grep -q "^MISMATCH chain [0-24-8] " $(SCAN_BAD_DIR)/run.log; then \
	    echo "scan-shift-bad: the swapped scan inputs were not caught on chain 3 alone"; exit 1; fi; \
	  echo "scan-shift-bad: the check fails as expected"

# the check must fail on a netlist with two product bits of the subtract unit swapped at their D inputs, through the
# symbol alone, since the shift, the bypass words and the register read do not use them
SCAN_MISSION_BAD_DIR = $(SCAN_DIR)/mission_bad

scan-shift-mission-bad:
	@mkdir -p $(SCAN_MISSION_BAD_DIR)
	@SCAN_DB=$(SCAN_DB) BAD_NETLIST=$(SCAN_MISSION_BAD_DIR)/pimc.v \
	  $(OPENROAD) -no_init -exit tests/cases/scan_shift/mission_fault.tcl > $(SCAN_MISSION_BAD_DIR)/mission_fault.log 2>&1 \
	  || { tail -5 $(SCAN_MISSION_BAD_DIR)/mission_fault.log; exit 1; }
	@grep "^mission_fault" $(SCAN_MISSION_BAD_DIR)/mission_fault.log
	@SCAN_NETLIST=$(SCAN_MISSION_BAD_DIR)/pimc.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_MISSION_BAD_DIR) \
	  bash scripts/scan_shift/run.sh > $(SCAN_MISSION_BAD_DIR)/run.log 2>&1; status=$$?; \
	  grep "^bus:\|^ahb:\|^symbol:\|^FAIL\|^PASS" $(SCAN_MISSION_BAD_DIR)/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^MISMATCH ul_out " $(SCAN_MISSION_BAD_DIR)/run.log \
	    || grep -q "^MISMATCH chain\|^MISMATCH ID" $(SCAN_MISSION_BAD_DIR)/run.log \
	    || ! grep -q "^bus: .*, 0 errors" $(SCAN_MISSION_BAD_DIR)/run.log; then \
	    echo "scan-shift-mission-bad: the swapped product bits were not caught by the symbol alone"; exit 1; fi; \
	  echo "scan-shift-mission-bad: the check fails as expected"

# two abutted copies timed on the Liberty views and flat, one corner and one way a session
VIEWS_DIR ?= $(FLOW_BUILD_DIR)/views
VIEW_LIB ?= pimc_CORNER.lib
VIEW_EARLY_LIB ?= pimc_CORNER_early.lib
VIEW_NETLIST ?= pimc.v
VIEW_SPEF ?= pimc_CORNER.spef
COMPARE_DIR = $(CHECKS_DIR)/compare_instances
COMPARE_LIMIT = 10

compare-instances:
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_LIB=$(VIEW_LIB) VIEW_EARLY_LIB=$(VIEW_EARLY_LIB) VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SPEF=$(VIEW_SPEF) STA=$(STA) COMPARE_DIR=$(COMPARE_DIR) CORNERS="$(CHECK_CORNERS)" COMPARE_LIMIT=$(COMPARE_LIMIT) \
	  bash scripts/compare_instances/run.sh

# the check must fail at setup alone on a slow late view whose clock to ul_out[5] delays are 10% too long, at
# hold alone on a slow early view whose same delays are 10% too short, and at hold alone on a slow early view whose
# clock to ahb_hrdata[3] delays are 10% too short
COMPARE_BAD_DIR = $(COMPARE_DIR)/bad
COMPARE_BAD_EARLY_DIR = $(COMPARE_DIR)/bad_early
COMPARE_BAD_HRDATA_DIR = $(COMPARE_DIR)/bad_early_hrdata
SS_VIEW_LIB = $(subst CORNER,SS,$(VIEW_LIB))
SS_VIEW_EARLY_LIB = $(subst CORNER,SS,$(VIEW_EARLY_LIB))

# folder, view scaled, view copied as it is, factor, the only check that may fail, the view's pin, the instance
# pin that must fail (as a pattern), its group and the group's size
define compare_bad
	@mkdir -p $(1)
	@$(PYTHON) tests/cases/compare_instances/scale_arc.py --lib $(VIEWS_DIR)/$(2) --pin "$(6)" --factor $(4) \
	  --out $(1)/$(2)
	@cp $(VIEWS_DIR)/$(3) $(1)/$(3)
	@VIEWS_DIR=$(VIEWS_DIR) MODEL_VIEWS_DIR=$(1) VIEW_LIB=$(VIEW_LIB) VIEW_EARLY_LIB=$(VIEW_EARLY_LIB) \
	  VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEW_SPEF) STA=$(STA) COMPARE_DIR=$(1) CORNERS=SS COMPARE_LIMIT=$(COMPARE_LIMIT) \
	  bash scripts/compare_instances/run.sh > $(1)/run.log 2>&1; status=$$?; \
	  grep "^SS\|$(7)\|^Error" $(1)/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL compare_instances: SS $(5) through $(7):" $(1)/run.log \
	    || grep "^FAIL" $(1)/run.log | grep -qv "^FAIL compare_instances: SS $(5) through $(7):" \
	    || ! grep -q "^SS  *$(5)  *$(8)  *$(9) " $(1)/run.log; then \
	    echo "compare-instances-bad: $(6) scaled by $(4) in $(2) was not caught at $(5) alone"; exit 1; fi
endef

compare-instances-bad:
	$(call compare_bad,$(COMPARE_BAD_DIR),$(SS_VIEW_LIB),$(SS_VIEW_EARLY_LIB),1.1,setup,ul_out[5],u_east/ul_in\[5\],ul_in,64)
	$(call compare_bad,$(COMPARE_BAD_EARLY_DIR),$(SS_VIEW_EARLY_LIB),$(SS_VIEW_LIB),0.9,hold,ul_out[5],u_east/ul_in\[5\],ul_in,64)
	$(call compare_bad,$(COMPARE_BAD_HRDATA_DIR),$(SS_VIEW_EARLY_LIB),$(SS_VIEW_LIB),0.9,hold,ahb_hrdata[3],u_west/ahb_hrdata\[3\],ahb_hrdata,32)
	@echo "compare-instances-bad: the check fails as expected"

# the early model writer must stop on a slow late model with the ul_out[5] arc moved to hclk and the ul_out[6]
# tables split over two lines, and on those two pins alone
EARLY_MODEL_BAD_DIR = $(COMPARE_DIR)/early_model_bad
EARLY_MODEL_DB ?= $(FLOW_BUILD_DIR)/final.odb

compare-instances-early-model-bad:
	@mkdir -p $(EARLY_MODEL_BAD_DIR)
	@BAD_DIR=$(EARLY_MODEL_BAD_DIR) VIEW_DB=$(EARLY_MODEL_DB) VIEW_SPEF=$(VIEWS_DIR)/$(subst CORNER,SS,$(VIEW_SPEF)) \
	  $(OPENROAD) -no_init -exit tests/cases/compare_instances/early_model_bad.tcl > $(EARLY_MODEL_BAD_DIR)/run.log 2>&1; \
	  log=$(EARLY_MODEL_BAD_DIR)/run.log; grep "^FLOW-ERROR\|^early_model_bad\|^Error" $$log | cut -c1-160; \
	  if ! grep -q "^FLOW-ERROR: unparsed table line at ul_out\[6\] " $$log \
	    || ! grep -q "^FLOW-ERROR: no early or late arrival at ul_out\[5\] for its hclk rising_edge" $$log \
	    || ! grep -q "^FLOW-ERROR: early rise arrival at ul_out\[5\] from clk has no arc" $$log \
	    || grep "^FLOW-ERROR" $$log | grep -qv "ul_out\[[56]\]"; then \
	    echo "compare-instances-early-model-bad: the damaged late model was not caught on its two pins alone"; exit 1; fi; \
	  echo "compare-instances-early-model-bad: the writer stops as expected"

# Liberty, netlist and estimated parasitics of a placed database, for developing the comparison only
DEV_VIEW_DB ?= $(FLOW_BUILD_DIR)/place.odb
DEV_VIEWS_DIR ?= $(CHECKS_DIR)/dev_views

compare-instances-dev-views:
	@mkdir -p $(DEV_VIEWS_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  VIEW_DB=$(DEV_VIEW_DB) CORNER=$$corner VIEW_DIR=$(DEV_VIEWS_DIR) $(OPENROAD) -no_init -exit \
	    scripts/compare_instances/dev_views.tcl > $(DEV_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(DEV_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	@echo "development views in $(DEV_VIEWS_DIR): make compare-instances VIEWS_DIR=$(DEV_VIEWS_DIR) VIEW_NETLIST=final.v"

# feed points of the chip's M8 straps on the block's M7 supply straps, for the IR drop check
POWER_DB ?= $(FLOW_BUILD_DIR)/place.odb
CHIP_STRAP_PITCH ?= 20
CHIP_STRAP_OFFSET ?= 5

power-sources:
	@$(OPENROAD) -python -no_init -no_splash -exit scripts/power_sources.py --db $(POWER_DB) --out signoff/pimc.power.toml \
	  --pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSET)

# the script must fail on a copy without the VDD straps on M7
POWER_BAD_DB = $(CHECKS_DIR)/power_sources/bad.odb

power-sources-bad:
	@mkdir -p $(CHECKS_DIR)/power_sources
	@POWER_DB=$(POWER_DB) BAD_DB=$(POWER_BAD_DB) $(OPENROAD) -no_init -exit tests/cases/power_sources/strip_vdd.tcl \
	  > $(CHECKS_DIR)/power_sources/strip_vdd.log 2>&1 || { tail -5 $(CHECKS_DIR)/power_sources/strip_vdd.log; exit 1; }
	@grep "^strip_vdd" $(CHECKS_DIR)/power_sources/strip_vdd.log
	@$(OPENROAD) -python -no_init -no_splash -exit scripts/power_sources.py --db $(POWER_BAD_DB) \
	  --out $(CHECKS_DIR)/power_sources/bad.toml > $(CHECKS_DIR)/power_sources/bad.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL" $(CHECKS_DIR)/power_sources/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL power_sources: VDD" $(CHECKS_DIR)/power_sources/bad.log; then \
	    echo "power-sources-bad: the missing VDD straps were not caught"; exit 1; fi; \
	  echo "power-sources-bad: the script fails as expected"

# where the own-bin datapath sits against the bus pins and where the worst setup paths run (a report, no bar)
DATAPATH_DB ?= $(FLOW_BUILD_DIR)/final.odb
DATAPATH_SPEF ?= $(FLOW_BUILD_DIR)/final.spef

.PHONY: datapath-report
datapath-report:
	@mkdir -p $(CHECKS_DIR)/datapath_report
	@DATAPATH_DB=$(DATAPATH_DB) DATAPATH_SPEF=$(DATAPATH_SPEF) $(OPENROAD) -no_init -exit scripts/datapath_report.tcl \
	  > $(CHECKS_DIR)/datapath_report/SS.log 2>&1; status=$$?; \
	  sed -n '/^ul_in/,$$p' $(CHECKS_DIR)/datapath_report/SS.log; grep -h "^FAIL\|^Error" $(CHECKS_DIR)/datapath_report/SS.log; \
	  [ $$status -eq 0 ] && grep -q "^datapath_report: done" $(CHECKS_DIR)/datapath_report/SS.log

# the LEF abstract against the netlist's ports, the pin edges and layers, the bus alignment, straps and obstructions
LEF_VIEW ?= $(FLOW_BUILD_DIR)/views/pimc.lef
LEF_NETLIST ?= $(FLOW_BUILD_DIR)/views/pimc.v
DIE_SIZE := $(shell awk '/^set die_width /{w=$$3} /^set die_height /{h=$$3} END{print w, h}' flow/settings.tcl)

.PHONY: check-lef check-lef-bad check-lef-selftest
check-lef:
	@python3 scripts/check_lef.py $(LEF_VIEW) $(LEF_NETLIST) --die $(DIE_SIZE)

# each mutated copy must fail with its own miss
check-lef-bad:
	@rm -rf $(CHECKS_DIR)/lef_bad && mkdir -p $(CHECKS_DIR)/lef_bad
	@python3 tests/cases/lef_check/mutate.py $(LEF_VIEW) $(CHECKS_DIR)/lef_bad > $(CHECKS_DIR)/lef_bad/cases.txt
	@status=0; while IFS="$$(printf '\t')" read -r name miss; do \
	  if python3 scripts/check_lef.py $(CHECKS_DIR)/lef_bad/$$name.lef $(LEF_NETLIST) --die $(DIE_SIZE) \
	      > $(CHECKS_DIR)/lef_bad/$$name.log 2>&1; then \
	    echo "check-lef-bad: $$name passed"; status=1; \
	  elif ! grep -qF "$$miss" $(CHECKS_DIR)/lef_bad/$$name.log; then \
	    echo "check-lef-bad: $$name failed without '$$miss'"; status=1; \
	  else echo "check-lef-bad: $$name caught ($$miss)"; fi; \
	done < $(CHECKS_DIR)/lef_bad/cases.txt; \
	[ -s $(CHECKS_DIR)/lef_bad/cases.txt ] || { echo "check-lef-bad: no case"; status=1; }; exit $$status

# the LEF check on a small abstract written for it, good and mutated, without the flow (run in CI)
check-lef-selftest:
	@$(MAKE) --no-print-directory check-lef LEF_VIEW=tests/cases/lef_check/small.lef \
	  LEF_NETLIST=tests/cases/lef_check/small.v DIE_SIZE="20 200"
	@$(MAKE) --no-print-directory check-lef-bad LEF_VIEW=tests/cases/lef_check/small.lef \
	  LEF_NETLIST=tests/cases/lef_check/small.v DIE_SIZE="20 200" CHECKS_DIR=build/ci/lef_selftest

# power by group, threshold voltage and unit, from the sign-off run's per-instance table
.PHONY: power-report
power-report:
	@mkdir -p $(CHECKS_DIR)/power_report
	@$(PYTHON) scripts/power_report.py pimc=build/signoff/pimc/power/instances.tsv,$(FLOW_BUILD_DIR)/final.v,build/signoff/pimc/activity/activity.tcl \
	  > $(CHECKS_DIR)/power_report/power.txt
	@cat $(CHECKS_DIR)/power_report/power.txt
