CTS_START ?= $(FLOW_BUILD_DIR)/place.odb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEW_DIR = $(FLOW_BUILD_DIR)/views
VIEW_CORNERS = SS TT FF
BACKEND_COMMON = flow/settings_backend.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC)

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
# the platform ships no layout for its fake srams and streams them as empty cells
GDS_ALLOW_EMPTY = fakeram_.*

.PHONY: cts route-global route eco finish gds views backend check-backend-bad

cts: $(FLOW_BUILD_DIR)/cts.odb
route-global: $(FLOW_BUILD_DIR)/route_global.odb
route: $(FLOW_BUILD_DIR)/route.odb
eco: $(FLOW_BUILD_DIR)/eco.odb
finish: $(FLOW_BUILD_DIR)/final.odb
gds: $(FLOW_BUILD_DIR)/final.gds
views: $(VIEW_DIR)/pimc.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pimc_$(corner).lib $(VIEW_DIR)/pimc_$(corner)_early.lib)
backend: gds views

# each stage's stamp holds the digest of its scripts and of the stamp before it, so a stage is redone when the
# content of an input changes and not when a date does; a start other than the placement is digested itself
ifeq ($(CTS_START),$(FLOW_BUILD_DIR)/place.odb)
CTS_START_STAMP = $(FLOW_BUILD_DIR)/place.hash
else
CTS_START_STAMP = $(CTS_START)
endif

# clock tree, timing repair after it
$(FLOW_BUILD_DIR)/cts.hash: $(CTS_START) FORCE
	@flow/stamp.sh $@ $(CTS_START_STAMP) flow/cts.tcl flow/mirror.tcl $(BACKEND_COMMON)

$(FLOW_BUILD_DIR)/cts.odb: $(FLOW_BUILD_DIR)/cts.hash
	$(call openroad_run,cts,flow/cts.tcl,CTS_START=$(CTS_START))

# global routing and repair on its parasitics
$(FLOW_BUILD_DIR)/route_global.hash: $(FLOW_BUILD_DIR)/cts.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/cts.hash flow/route.tcl $(BACKEND_COMMON)

$(FLOW_BUILD_DIR)/route_global.odb: $(FLOW_BUILD_DIR)/route_global.hash
	$(call openroad_run,route_global,flow/route.tcl,ROUTE_STEP=global)

# fill, detailed routing and the antenna check
$(FLOW_BUILD_DIR)/route.hash: $(FLOW_BUILD_DIR)/route_global.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/route_global.hash flow/route.tcl $(BACKEND_COMMON)

$(FLOW_BUILD_DIR)/route.odb: $(FLOW_BUILD_DIR)/route.hash
	$(call openroad_run,route,flow/route.tcl,ROUTE_STEP=detailed)

# ECO rounds on the routed database
$(FLOW_BUILD_DIR)/eco.hash: $(FLOW_BUILD_DIR)/route.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/route.hash flow/eco.tcl flow/leakage.tcl flow/scan_enable.tcl \
	  flow/electrical_check.tcl $(BACKEND_COMMON)

# one session per round until a round finds the targets met (eco_done) or the rounds run out, then the final step
ECO_ROUNDS ?= 3
$(FLOW_BUILD_DIR)/eco.odb: $(FLOW_BUILD_DIR)/eco.hash
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@rm -f $(FLOW_BUILD_DIR)/eco_round*.odb $(FLOW_BUILD_DIR)/eco_round*.spef $(FLOW_BUILD_DIR)/eco_done \
	  $(FLOW_REPORTS)/eco_state_*.txt
	@round=1; while [ $$round -le $(ECO_ROUNDS) ] && [ ! -f $(FLOW_BUILD_DIR)/eco_done ]; do \
	  echo "openroad flow/eco.tcl (eco round $$round)"; \
	  ECO_STEP=round ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -no_init -exit \
	    -log $(FLOW_LOGS)/eco_round$$round.log flow/eco.tcl > /dev/null \
	    || { grep -h "FLOW-ERROR\|ERROR\|^Error" $(FLOW_LOGS)/eco_round$$round.log | head -40; \
	         echo "see $(FLOW_LOGS)/eco_round$$round.log"; exit 1; }; \
	  round=$$((round + 1)); \
	done
	$(call openroad_run,eco,flow/eco.tcl,ECO_STEP=final ECO_ROUNDS=$(ECO_ROUNDS))

# final database, DEF and netlist
$(FLOW_BUILD_DIR)/final.hash: $(FLOW_BUILD_DIR)/eco.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/eco.hash flow/finish.tcl flow/port_hold.tcl $(BACKEND_COMMON)

$(FLOW_BUILD_DIR)/final.odb: $(FLOW_BUILD_DIR)/final.hash
	$(call openroad_run,final,flow/finish.tcl)

$(FLOW_BUILD_DIR)/gds.hash: $(FLOW_BUILD_DIR)/final.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/final.hash flow/gds.py

$(FLOW_BUILD_DIR)/final.gds: $(FLOW_BUILD_DIR)/gds.hash
	@mkdir -p $(FLOW_LOGS)
	@echo "klayout flow/gds.py"
	@$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD_DIR)/final.def --top pimc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

# hand-off views, one session for the abstract and one for each corner
$(FLOW_BUILD_DIR)/views.hash: $(FLOW_BUILD_DIR)/final.odb FORCE
	@flow/stamp.sh $@ $(FLOW_BUILD_DIR)/final.hash flow/views.tcl

$(VIEW_DIR)/pimc.lef: $(FLOW_BUILD_DIR)/views.hash
	$(call openroad_run,views_abstract,flow/views.tcl,VIEW=abstract)

$(VIEW_DIR)/pimc_%.lib: $(FLOW_BUILD_DIR)/views.hash
	$(call openroad_run,views_$*,flow/views.tcl,VIEW=$*)

# a corner's session writes its early model before its late one, and the shorter stem picks this rule for it
$(VIEW_DIR)/pimc_%_early.lib: $(VIEW_DIR)/pimc_%.lib
	@test -f $@ || { echo "views: the $* session left no $@, remove $< to run it again"; exit 1; }

# each check of these stages must stop a design damaged in its own way: a late clock gate, a weak buffer in the
# scan-enable tree, layers squeezed until global routing overflows, a final database without detailed routes, and a
# DEF streamed from another folder
BACKEND_BAD = $(FLOW_BUILD_DIR)/bad_backend
BAD_ADJUSTMENTS = M2 0.95 M3 0.95 M4 0.95 M5 0.95 M6 0.95 M7 0.95

check-backend-bad: $(FLOW_BUILD_DIR)/cts.odb $(FLOW_BUILD_DIR)/route_global.odb $(FLOW_BUILD_DIR)/final.odb
	@mkdir -p $(BACKEND_BAD)/def $(FLOW_LOGS)
	@CASE=clock_skew $(OPENROAD) -no_init -exit tests/cases/backend_checks/break.tcl > $(FLOW_LOGS)/backend_bad_clock_skew.log 2>&1; \
	  grep -h "FLOW-ERROR" $(FLOW_LOGS)/backend_bad_clock_skew.log | head -2; \
	  grep -q "^clock_skew: caught" $(FLOW_LOGS)/backend_bad_clock_skew.log \
	    || { echo "check-backend-bad: clock_skew was not caught"; exit 1; }
	@CASE=scan_enable $(OPENROAD) -no_init -exit tests/cases/backend_checks/break.tcl > $(FLOW_LOGS)/backend_bad_scan_enable.log 2>&1; \
	  grep -h "FLOW-ERROR" $(FLOW_LOGS)/backend_bad_scan_enable.log | head -2; \
	  grep -q "^scan_enable: caught" $(FLOW_LOGS)/backend_bad_scan_enable.log && \
	  grep -q "FLOW-ERROR: .* pins over their slew limit" $(FLOW_LOGS)/backend_bad_scan_enable.log \
	    || { echo "check-backend-bad: scan_enable was not caught"; exit 1; }
	@FLOW_BUILD_DIR=$(BACKEND_BAD) ROUTE_START=$(FLOW_BUILD_DIR)/cts.odb ROUTE_STEP=global ROUTE_ADJUSTMENTS="$(BAD_ADJUSTMENTS)" \
	  CONGESTION_ITERATIONS=2 $(OPENROAD) -no_init -exit flow/route.tcl > $(FLOW_LOGS)/backend_bad_overflow.log 2>&1; \
	  status=$$?; grep -h "FLOW-ERROR" $(FLOW_LOGS)/backend_bad_overflow.log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "FLOW-ERROR: global routing left an overflow" $(FLOW_LOGS)/backend_bad_overflow.log; then \
	    echo "check-backend-bad: overflow was not caught"; exit 1; fi
	@rm -f $(BACKEND_BAD)/eco.spef
	@cp $(FLOW_BUILD_DIR)/route_global.odb $(BACKEND_BAD)/eco.odb
	@FLOW_BUILD_DIR=$(BACKEND_BAD) $(OPENROAD) -no_init -exit flow/finish.tcl > $(FLOW_LOGS)/backend_bad_unrouted.log 2>&1; \
	  status=$$?; grep -h "FLOW-ERROR" $(FLOW_LOGS)/backend_bad_unrouted.log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "FLOW-ERROR: the final database has no detailed routes" $(FLOW_LOGS)/backend_bad_unrouted.log; then \
	    echo "check-backend-bad: unrouted was not caught"; exit 1; fi
	@cp $(FLOW_BUILD_DIR)/final.def $(BACKEND_BAD)/def/final.def
	@$(PYTHON_EXE) flow/gds.py --def $(BACKEND_BAD)/def/final.def --lef-root $(FLOW_BUILD_DIR) --top pimc \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $(BACKEND_BAD)/final.gds > $(FLOW_LOGS)/backend_bad_gds.log 2>&1; \
	  status=$$?; grep -h "ERROR" $(FLOW_LOGS)/backend_bad_gds.log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "was lost, check the LEF paths" $(FLOW_LOGS)/backend_bad_gds.log; then \
	    echo "check-backend-bad: lost vias were not caught"; exit 1; fi
	@echo "check-backend-bad: every case was caught"

# picture of the final layout, without filler and decap cells
$(FLOW_REPORTS)/final.png: $(FLOW_BUILD_DIR)/final.odb flow/picture.tcl flow/picture.py
	@STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/picture_final.log; exit 1; }
	@$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD_DIR)/final.boxes $@ 600
