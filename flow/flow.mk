FLOW_BUILD_DIR ?= build/flow
FLOW_REPORTS = $(FLOW_BUILD_DIR)/reports
FLOW_LOGS = $(FLOW_BUILD_DIR)/logs
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
export FLOW_BUILD_DIR

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
endif

FLOW_COMMON = flow/settings.tcl flow/lib.tcl flow/stamp.sh
FLOW_SDC = constraints/pimc.sdc constraints/pimc.func.sdc constraints/pimc.shift.sdc

# an openroad session whose log keeps the flow's own errors in view
define openroad_run
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "openroad $(2) ($(1))"
	@$(3) $(OPENROAD) -no_init -exit -log $(FLOW_LOGS)/$(1).log $(2) > /dev/null \
	  || { grep -h "FLOW-ERROR\|ERROR\|^Error" $(FLOW_LOGS)/$(1).log | head -40; echo "see $(FLOW_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: register-report synth floorplan place-global place check-floorplan check-floorplan-bad check-flow-bad flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD_DIR)/synth.v
floorplan: $(FLOW_BUILD_DIR)/floorplan.odb
place-global: $(FLOW_BUILD_DIR)/place_global.odb
place: $(FLOW_BUILD_DIR)/place.odb $(FLOW_REPORTS)/placed.png

FORCE:

# synthesis
$(FLOW_BUILD_DIR)/synth.hash: FORCE
	@flow/stamp.sh $@ flow/synth.tcl flow/settings.tcl $(RTL_FILES)

$(FLOW_BUILD_DIR)/synth.v: $(FLOW_BUILD_DIR)/synth.hash
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "yosys flow/synth.tcl"
	@RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(FLOW_LOGS)/synth.log -c flow/synth.tcl \
	  || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }

# what the stock optimisation would do to the RTL's registers, which the synthesis above keeps, and the registers
# that the synthesis itself finds constant (a report)
register-report: $(FLOW_BUILD_DIR)/synth.v
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(FLOW_LOGS)/register_report.log -c flow/register_report.tcl \
	  || { tail -20 $(FLOW_LOGS)/register_report.log; exit 1; }
	@$(PYTHON_EXE) scripts/register_report.py $(FLOW_REPORTS) $(FLOW_BUILD_DIR)/synth.v

# floorplan, scan flops and power grid
$(FLOW_BUILD_DIR)/floorplan.hash: $(FLOW_BUILD_DIR)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl flow/pins.tcl flow/check_mode.tcl flow/report.tcl \
	  $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD_DIR)/floorplan.odb: $(FLOW_BUILD_DIR)/floorplan.hash
	$(call openroad_run,floorplan,flow/floorplan.tcl)
	$(call openroad_run,floorplan_shift,flow/check_mode.tcl,STAGE=floorplan MODE=shift)

# global placement and scan stitching
$(FLOW_BUILD_DIR)/place_global.hash: $(FLOW_BUILD_DIR)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/floorplan.hash flow/place_global.tcl flow/scan_stitch.tcl flow/report.tcl \
	  flow/check_mode.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD_DIR)/place_global.odb: $(FLOW_BUILD_DIR)/place_global.hash
	$(call openroad_run,place_global,flow/place_global.tcl)
	$(call openroad_run,place_global_shift,flow/check_mode.tcl,STAGE=place_global MODE=shift)

# legalization and repair
$(FLOW_BUILD_DIR)/place.hash: $(FLOW_BUILD_DIR)/place_global.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/place_global.hash flow/place.tcl flow/report.tcl flow/check_mode.tcl \
	  $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD_DIR)/place.odb: $(FLOW_BUILD_DIR)/place.hash
	$(call openroad_run,place,flow/place.tcl)
	$(call openroad_run,place_shift,flow/check_mode.tcl,STAGE=place MODE=shift)

$(FLOW_REPORTS)/placed.png: $(FLOW_BUILD_DIR)/place.odb flow/picture.py
	@$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD_DIR)/place.boxes $@ 600

# floorplan and scan targets, on the last placed database
FLOORPLAN_DB ?= $(FLOW_BUILD_DIR)/place_global.odb

check-floorplan: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_LOGS)
	@FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^check_floorplan\|^Error" $(FLOW_LOGS)/check_floorplan.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD_DIR)/*.odb $(FLOW_BUILD_DIR)/*.hash $(FLOW_BUILD_DIR)/synth.v $(FLOW_REPORTS) $(FLOW_LOGS)

# the check must fail on a copy of the placement with one sram turned and one ul_out pin moved
FLOORPLAN_BAD_DB = $(FLOW_BUILD_DIR)/bad/place_global.odb

check-floorplan-bad: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_BUILD_DIR)/bad $(FLOW_LOGS)
	@FLOORPLAN_DB=$(FLOORPLAN_DB) BAD_DB=$(FLOORPLAN_BAD_DB) $(OPENROAD) -no_init -exit tests/cases/floorplan/break.tcl \
	  > $(FLOW_LOGS)/floorplan_bad.log 2>&1 || { tail -20 $(FLOW_LOGS)/floorplan_bad.log; exit 1; }
	@FLOORPLAN_DB=$(FLOORPLAN_BAD_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^check_floorplan\|^Error" $(FLOW_LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	  for check in $$(cat tests/cases/floorplan/expected_failures.txt); do \
	    grep -q "^FAIL $$check:" $(FLOW_LOGS)/check_floorplan_bad.log \
	      || { echo "check-floorplan-bad: $$check did not fail"; exit 1; }; \
	  done; \
	  echo "check-floorplan-bad: the check fails as expected"

# each flow check must stop the flow on a design damaged in its own way
FLOW_CHECK_CASES = unmatched_name unconstrained_input macro_overlap unconnected_supply

check-flow-bad: $(FLOW_BUILD_DIR)/place_global.odb
	@mkdir -p $(FLOW_LOGS)
	@for case in $(FLOW_CHECK_CASES); do \
	  CASE=$$case $(OPENROAD) -no_init -exit tests/cases/flow_checks/break.tcl > $(FLOW_LOGS)/flow_bad_$$case.log 2>&1; \
	  status=$$?; grep -h "FLOW-ERROR" $(FLOW_LOGS)/flow_bad_$$case.log | head -2; \
	  if [ $$status -ne 0 ] || ! grep -q "^$$case: caught" $(FLOW_LOGS)/flow_bad_$$case.log; then \
	    echo "check-flow-bad: $$case was not caught (see $(FLOW_LOGS)/flow_bad_$$case.log)"; exit 1; fi; \
	  echo "check-flow-bad: $$case caught"; \
	done
