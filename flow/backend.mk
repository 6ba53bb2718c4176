# Kingcup-CLU back end: clock tree, routing, finish and GDS (OpenROAD and KLayout)

export CTS_ODB   := $(FLOW_BUILD)/8_cts.odb
export GRT_ODB   := $(FLOW_BUILD)/9_grt.odb
export ROUTE_ODB := $(FLOW_BUILD)/10_route.odb
export ECO_ODB   := $(FLOW_BUILD)/11_eco.odb
export FINAL_ODB := $(FLOW_BUILD)/final.odb
export FINAL_DEF := $(FLOW_BUILD)/final.def
export FINAL_V   := $(FLOW_BUILD)/final.v
FINAL_GDS        := $(FLOW_BUILD)/final.gds

# Settings by stage
export CTS_ROOT_BUFFER       ?= BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS           ?= BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_LEAF_SLEW_PS      ?= 70
export CTS_TRUNK_REACH_UM    ?= 50
export CTS_CLUSTER_SIZE      ?= 20
export CTS_CLUSTER_DIAMETER  ?= 40
export CTS_GATE_CLUSTER_SIZE ?= 10
export CTS_GATE_CLUSTER_DIAMETER ?= 40
export CTS_BALANCE_BUFFER    ?= BUFx2_ASAP7_75t_SL
export CTS_BALANCE_STEP_PS   ?= 16
export CTS_EARLY_SRAMS       ?= u_query_mem.u_macro u_weight_mem.u_macro
export CTS_SRAM_EARLY_PS     ?= 90
export HOLD_MARGIN_PS        ?= 8
export GRT_LAYER_ADJUSTMENTS ?= M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export GRT_HOLD_BUFFER_PERCENT ?= 40
export ROUTE_THREADS         ?= 8
export ROUTE_ITERATIONS      ?= 64
export ECO_SETUP_MARGIN_PS   ?= 5
# The ECO's reroute moved hold slack at FF by up to 8.3 ps from the repaired
# figure (run r11a: +5.0 to -3.3 ps; run r14: +5.0 to -0.3 ps), so its hold
# repair leaves at least that much.
export ECO_HOLD_MARGIN_PS    ?= 9
# One round: the second round of run r14 crashed in repair_timing's
# UnbufferMove (signal 11), and with the setup repair down to Vt swaps and
# sizing after RSZ-0074 a second round has nothing left to mend.
export ECO_ROUNDS            ?= 1
export FILL_CELLS            ?= $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CLOCK_SKEW_LIMIT_PS      ?= 40
export CLOCK_INSERTION_LIMIT_PS ?= 300
export PORT_SKEW_LIMIT_PS       ?= 44.55
CELL_GDS  := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
CLOCK_SPEF_DIR   ?=
VT_REPORT_ODB    ?= $(FINAL_ODB)

.PHONY: cts grt route eco final gds clock-report vt-report

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# 8. Clock tree and repair at both corners
$(CTS_ODB): $(PLACE_ODB) $(FLOW_DIR)/cts.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,cts)

# 9. Global route
$(GRT_ODB): $(CTS_ODB) $(FLOW_DIR)/global_route.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,global_route)

# 10. Detailed route
$(ROUTE_ODB): $(GRT_ODB) $(FLOW_DIR)/detailed_route.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,detailed_route)

# 11. Timing ECO on extracted parasitics
# Round 1 starts from the routed database. Each round ends on a new
# extraction, and while that still shows a negative slack (a line
# "eco check ... VIOLATED" in its summary) the next round, in a session of
# its own, starts from the round's database, up to ECO_ROUNDS rounds.
$(ECO_ODB): $(ROUTE_ODB) $(FLOW_DIR)/eco.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_BUILD)/11_eco_r*.odb $(FLOW_REPORTS)/eco_*
	input=$(ROUTE_ODB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=$(FLOW_BUILD)/11_eco_r$$round.odb; \
	  ECO_ROUND=$$round ECO_IN_ODB=$$input ECO_OUT_ODB=$$output \
	    /usr/bin/time -f "eco round $$round: %e s" -a -o $(FLOW_LOGS)/runtime.txt \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_r$$round.log; \
	  test $${PIPESTATUS[0]} -eq 0 -a -s $$output || exit 1; \
	  input=$$output; \
	  grep -q "^eco check .*VIOLATED" $(FLOW_REPORTS)/eco_summary_r$$round.rpt || break; \
	done; \
	cp $$input $@; \
	cat $(FLOW_REPORTS)/eco_summary_r*.rpt > $(FLOW_REPORTS)/eco_summary.rpt

# 12. Fill and final views
$(FINAL_ODB): $(ECO_ODB) $(FLOW_DIR)/finish.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,finish)

# 13. GDS
$(FINAL_GDS): $(FINAL_ODB) $(FLOW_DIR)/stream_gds.py
	/usr/bin/time -f 'stream_gds: %e s' -a -o $(FLOW_LOGS)/runtime.txt \
	  klayout -b -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd top=$(TOP) \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" > $(FLOW_LOGS)/stream_gds.log 2>&1 || { cat $(FLOW_LOGS)/stream_gds.log; exit 1; }
	cat $(FLOW_LOGS)/stream_gds.log

# Clock tree at each corner, one session each
clock-report: $(CLOCK_REPORT_ODB) $(FLOW_DIR)/clock_report.tcl
	mkdir -p $(FLOW_LOGS)
	status=0; \
	for corner in SS TT FF; do \
	  spef=; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$(CLOCK_SPEF_DIR)/$$corner.spef; \
	    if [ ! -s $$spef ]; then echo "clock report at $$corner: $$spef missing"; status=1; continue; fi; \
	  fi; \
	  CORNER=$$corner REPORT_ODB=$(CLOCK_REPORT_ODB) SPEF=$$spef $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/clock_report.tcl \
	    > $(FLOW_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[INFO ODB' $(FLOW_LOGS)/clock_report_$$corner.log; \
	done; \
	exit $$status

vt-report: $(VT_REPORT_ODB) $(FLOW_DIR)/vt_report.tcl
	mkdir -p $(FLOW_LOGS)
	REPORT_ODB=$(VT_REPORT_ODB) $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/vt_report.tcl 2>&1 | tee $(FLOW_LOGS)/vt_report.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Cloned registers' loads on the routed database, at SS with the sign-off
# parasitics, beside the clone stage's own figures
CLONE_REPORT_ODB  ?= $(FINAL_ODB)
CLONE_REPORT_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
.PHONY: clone-report
clone-report: $(FLOW_DIR)/clone_report.tcl
	mkdir -p $(FLOW_LOGS)
	test -s $(CLONE_REPORT_SPEF) || { echo "clone report: $(CLONE_REPORT_SPEF) missing"; exit 1; }
	CLONE_REPORT_ODB=$(CLONE_REPORT_ODB) CLONE_REPORT_SPEF=$(CLONE_REPORT_SPEF) CLONE_REPORT_IN=$(FLOW_REPORTS)/clone.rpt \
	  CLONE_REPORT_OUT=$(FLOW_REPORTS)/clone_signoff.rpt \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/clone_report.tcl > $(FLOW_LOGS)/clone_report.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/clone_report.log; exit 1; }
	grep "^clone report" $(FLOW_LOGS)/clone_report.log

# Global-route congestion map: guide length against track length by bin
CONGESTION_ODB ?= $(GRT_ODB)
.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/congestion_map.tcl
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	test -s $(CONGESTION_ODB) || { echo "congestion map: $(CONGESTION_ODB) missing"; exit 1; }
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_REPORT=$(FLOW_REPORTS)/congestion_map.rpt \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/congestion_map.tcl > $(FLOW_LOGS)/congestion_map.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/congestion_map.log; exit 1; }
	cat $(FLOW_REPORTS)/congestion_map.rpt

# Hand-off views: abstract LEF, a timing model and the register clock
# arrival per corner from the sign-off parasitics and the constraints of both
# modes as read at that corner, each corner and mode in a session of its own,
# with the netlist, SPEF and GDS beside them
VIEWS_DIR     := $(FLOW_BUILD)/views
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SHIFT_SDC     := constraints/kingcup_clu_shift.sdc
# A variant's views carry a name of their own (VIEW_NAME), given by a
# scripted rename after they are written; the design keeps its module name.
VIEW_NAME     ?=
VIEWS_TOP     := $(or $(VIEW_NAME),$(TOP))
export VIEWS_DIR

.PHONY: views
views: $(FINAL_ODB) $(FINAL_GDS) $(FLOW_DIR)/views.tcl
	mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	VIEW=LEF $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(FLOW_LOGS)/views_LEF.log 2>&1 || \
	  { cat $(FLOW_LOGS)/views_LEF.log; exit 1; }
	for corner in SS TT FF; do \
	  test -s $(VIEW_SPEF_DIR)/$$corner.spef || { echo "views: no $(VIEW_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  rm -f $(VIEWS_DIR)/$(TOP)_$$corner.lib $(VIEWS_DIR)/$(TOP)_$${corner}_clock.txt; \
	  VIEW=$$corner VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(VIEW_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(FLOW_LOGS)/views_$$corner.log 2>&1 || \
	    { cat $(FLOW_LOGS)/views_$$corner.log; exit 1; }; \
	  for view in $$corner.lib $${corner}_clock.txt; do \
	    test -s $(VIEWS_DIR)/$(TOP)_$$view || { echo "views: no $(TOP)_$$view"; exit 1; }; \
	  done; \
	  VIEW=$$corner VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) VIEW_SPEF=$(VIEW_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(FLOW_LOGS)/views_shift_$$corner.log 2>&1 || \
	    { cat $(FLOW_LOGS)/views_shift_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    test -s $(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.sdc || { echo "views: no $(TOP)_$${mode}_$$corner.sdc"; exit 1; }; \
	  done; \
	  cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; \
	done
	cp $(FINAL_V) $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	if [ -n "$(VIEW_NAME)" ]; then \
	  rm -f $(VIEWS_DIR)/$(VIEW_NAME).* $(VIEWS_DIR)/$(VIEW_NAME)_*; \
	  klayout -b -r $(FLOW_DIR)/views_rename.py -rd views_dir=$(VIEWS_DIR) -rd old=$(TOP) -rd new=$(VIEW_NAME) || exit 1; \
	fi
	ls -l $(VIEWS_DIR)

# Read-back of the views as an integrator reads them, a session per corner,
# after one look at the netlist view for port paths through the SRAMs
.PHONY: views-check
views-check: $(FLOW_DIR)/views_check.tcl
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $(FLOW_REPORTS)/views_check*
	TOP=$(VIEWS_TOP) VIEW=paths $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views_check.tcl > $(FLOW_LOGS)/views_check_paths.log 2>&1 || \
	  { cat $(FLOW_LOGS)/views_check_paths.log; exit 1; }
	status=0; \
	for corner in SS TT FF; do \
	  TOP=$(VIEWS_TOP) VIEW=$$corner SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views_check.tcl \
	    > $(FLOW_LOGS)/views_check_$$corner.log 2>&1 || status=1; \
	  test -s $(FLOW_REPORTS)/views_check_$$corner.rpt || { tail -5 $(FLOW_LOGS)/views_check_$$corner.log; status=1; }; \
	  cat $(FLOW_REPORTS)/views_check_$$corner.rpt >> $(FLOW_REPORTS)/views_check.rpt 2>/dev/null; \
	done; \
	cat $(FLOW_REPORTS)/views_check_paths.rpt >> $(FLOW_REPORTS)/views_check.rpt; \
	cat $(FLOW_REPORTS)/views_check.rpt; \
	exit $$status

# Picture of the routed block
.PHONY: layout-picture
layout-picture: $(FINAL_ODB) $(FLOW_DIR)/render_layout.py
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	klayout -b -r $(FLOW_DIR)/render_layout.py -rd mode=routed -rd def_file=$(FINAL_DEF) -rd png_file=$(FLOW_REPORTS)/routed.png \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  > $(FLOW_LOGS)/render_routed.log 2>&1 || { cat $(FLOW_LOGS)/render_routed.log; exit 1; }
