# ECO 1: link-error clear, made on the signed-off routed database
#
# The frozen design's sources stay as they are. The patches in eco/ are
# applied to a copy under build/eco1/src, which the ECO's design file names,
# and the gates are added to build/kingcup_clu/final.odb by script.

ECO1_BUILD       := build/eco1
ECO1_SRC         := $(ECO1_BUILD)/src
ECO1_PATCHES     := $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN      := eco/kingcup_clu_eco1.json
ECO1_CONFIG      := signoff/kingcup_clu_eco1.toml
ECO1_SIGNOFF     := build/signoff/kingcup_clu_eco1
ECO1_SYNTH       := $(ECO1_BUILD)/synth/1_synth.v
ECO1_EDIT_ODB    := $(ECO1_BUILD)/eco1_edit.odb
ECO1_ROUTE_ODB   := $(ECO1_BUILD)/eco1_routed.odb
ECO1_FINAL_ODB   := $(ECO1_BUILD)/final.odb
ECO1_FINAL_DEF   := $(ECO1_BUILD)/final.def
ECO1_FINAL_V     := $(ECO1_BUILD)/final.v
ECO1_FINAL_GDS   := $(ECO1_BUILD)/final.gds
ECO1_REPORTS     := $(ECO1_BUILD)/reports
ECO1_LOGS        := $(ECO1_BUILD)/logs
ECO1_ROUTE_TRIES ?= 4
ECO1_SRC_FILES   := $(shell find rtl model tb -type f 2>/dev/null) design.json

# Settings shared with the base flow, for scripts run outside its targets
ECO1_ENV = BUILD_DIR=$(ECO1_BUILD) REPORT_DIR=$(ECO1_REPORTS) LIB_DIR=$(LIB_DIR)

.PHONY: eco1-src eco1-synth eco1-cases eco1-bench eco1 eco1-gds eco1-signoff eco1-checks eco1-views

eco1-src: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1_BUILD)/synth.done
eco1: $(ECO1_FINAL_ODB)
eco1-gds: $(ECO1_FINAL_GDS)

# Patched copy of the sources
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(ECO1_SRC_FILES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Bench cases of the patched model, and the bench on the patched RTL
# Runs whose expected words change with the clear word, and the new run, are
# kept under tests/cases/eco1, the others are the base design's own cases.
ECO1_CASE_RUNS = $(shell sed -n 's/.*"+test=eco1\/\([a-z_]*\)".*/\1/p' $(ECO1_DESIGN))
ECO1_BASE_RUNS = $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(ECO1_DESIGN))
eco1-cases: $(ECO1_SRC)/.patched
	$(PYTHON) $(ECO1_SRC)/model/kingcup_model.py --self-test
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --check --output tests/cases $(addprefix --run ,$(ECO1_BASE_RUNS))
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --check --output tests/cases/eco1 $(addprefix --run ,$(ECO1_CASE_RUNS))

eco1-bench: $(ECO1_SRC)/.patched
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO1_SIGNOFF)_bench

# Synthesis of the patched RTL, in a build folder of its own, for the
# equivalence check of the ECO database. The rule makes a stamp, because the
# netlist's own rule is the base flow's, run here with the ECO's design file.
$(ECO1_BUILD)/synth.done: $(ECO1_SRC)/.patched $(FLOW_DIR)/synth.tcl $(ECO1_DESIGN) $(LIB_DIR)/.copied
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD)/synth LIB_DIR=$(LIB_DIR) DESIGN_JSON=$(ECO1_DESIGN) \
	  $(ECO1_SYNTH)
	touch $@

# Gates, placement and the touched nets' global routes
$(ECO1_EDIT_ODB): $(FINAL_ODB) eco/eco1_edit.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	mkdir -p $(ECO1_LOGS)
	$(ECO1_ENV) ECO1_BASE_ODB=$(FINAL_ODB) ECO1_EDIT_ODB=$@ \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco1_edit.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_edit.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Detailed route of the touched nets
# An attempt that stops on a pin without access (exit status 3) leaves a
# database with that net's wires removed, and the next attempt starts from it.
$(ECO1_ROUTE_ODB): $(ECO1_EDIT_ODB) eco/eco1_route.tcl $(OR_COMMON)
	mkdir -p $(ECO1_LOGS)
	rm -f $(ECO1_BUILD)/eco1_retry_*.odb
	input=$(ECO1_EDIT_ODB); \
	for attempt in $$(seq 1 $(ECO1_ROUTE_TRIES)); do \
	  retry=$(ECO1_BUILD)/eco1_retry_$$attempt.odb; \
	  $(ECO1_ENV) ECO1_ROUTE_IN_ODB=$$input ECO1_ROUTE_RETRY_ODB=$$retry ECO1_ROUTE_ODB=$@ \
	    $(OPENROAD) -no_init -no_splash -exit eco/eco1_route.tcl > $(ECO1_LOGS)/eco1_route_$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E '^eco1 route|DRT-1231|violations\.$$|Complete detail routing|Total wire length =' $(ECO1_LOGS)/eco1_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(ECO1_LOGS)/eco1_route_$$attempt.log; exit 1; fi; \
	  input=$$retry; \
	done; \
	echo "eco1 route: no clean route after $(ECO1_ROUTE_TRIES) attempts"; exit 1

# Timing on the new wiring at SS and FF in both modes
# The sessions read run-time Liberty copies whose clock gates pass the clock
# while held open, as scan_en holds them in the shift mode
# (eco/eco2_timing_libs.py).
ECO1_TIMING_LIBS := $(ECO1_BUILD)/timing_lib
$(ECO1_TIMING_LIBS)/.copied: $(LIB_DIR)/.copied eco/eco2_timing_libs.py
	rm -rf $(ECO1_TIMING_LIBS)
	$(PYTHON) eco/eco2_timing_libs.py $(LIB_DIR) $(ECO1_TIMING_LIBS)
	touch $@

$(ECO1_BUILD)/timing.done: $(ECO1_ROUTE_ODB) eco/eco1_timing.tcl $(OR_COMMON) $(FLOW_SDC_FILES) $(SHIFT_SDC) $(ECO1_TIMING_LIBS)/.copied
	for run in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	  $(ECO1_ENV) LIB_DIR=$(ECO1_TIMING_LIBS) ECO1_TIMING_ODB=$(ECO1_ROUTE_ODB) ECO1_TIMING_MODE=$${run%%:*} ECO1_TIMING_SDC=$${run#*:} \
	    $(OPENROAD) -no_init -no_splash -exit eco/eco1_timing.tcl > $(ECO1_LOGS)/eco1_timing_$${run%%:*}.log 2>&1 || \
	    { grep -E "^eco1|Error" $(ECO1_LOGS)/eco1_timing_$${run%%:*}.log; exit 1; }; \
	  grep "^eco1" $(ECO1_LOGS)/eco1_timing_$${run%%:*}.log; \
	done
	touch $@

# Fill and final views, by the base flow's own finish script
$(ECO1_FINAL_ODB): $(ECO1_BUILD)/timing.done $(FLOW_DIR)/finish.tcl $(OR_COMMON)
	$(ECO1_ENV) ECO_ODB=$(ECO1_ROUTE_ODB) FINAL_ODB=$@ FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_V=$(ECO1_FINAL_V) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/finish.tcl 2>&1 | tee $(ECO1_LOGS)/finish.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB) $(FLOW_DIR)/stream_gds.py
	klayout -b -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(ECO1_FINAL_DEF) -rd gds_file=$@ -rd top=$(TOP) \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" > $(ECO1_LOGS)/stream_gds.log 2>&1 || { cat $(ECO1_LOGS)/stream_gds.log; exit 1; }

# Sign-off of the ECO database
eco1-signoff: $(ECO1_FINAL_GDS) $(ECO1_BUILD)/synth.done
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF)

# Own checks on the ECO database
# The base flow's check targets run on the ECO's files. Each file is named
# with -o, so that make takes it as it is and never starts the base flow in
# the ECO's folder. The memory enable check names each run's log after its
# plusargs, so the runs of the eco1 cases need a folder of that name.
ECO1_CHECK_ARGS = FLOW_BUILD=$(ECO1_BUILD) LIB_DIR=$(LIB_DIR) \
  -o $(ECO1_FINAL_ODB) -o $(ECO1_FINAL_V) -o $(ECO1_FINAL_GDS) \
  FINAL_ODB=$(ECO1_FINAL_ODB) FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_V=$(ECO1_FINAL_V) FINAL_GDS=$(ECO1_FINAL_GDS) \
  PLACE_ODB=$(ECO1_FINAL_ODB) CHECK_ODB=$(ECO1_FINAL_ODB) SCAN_ODB=$(SCAN_ODB) \
  STAGE_ODB=$(ECO1_FINAL_ODB) STAGE_SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef \
  CLOCK_REPORT_ODB=$(ECO1_FINAL_ODB) CLOCK_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics \
  VT_REPORT_ODB=$(ECO1_FINAL_ODB) FANOUT_ODB=$(ECO1_FINAL_ODB) \
  SCAN_EN_ODB=$(ECO1_FINAL_ODB) SCAN_EN_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics \
  NETLIST=$(ECO1_FINAL_V) FLOW_REPORTS=$(ECO1_REPORTS) \
  MEMORY_ENABLE_DESIGN=$(ECO1_DESIGN) MEMORY_ENABLE_CONFIG=$(ECO1_CONFIG) MEMORY_ENABLE_BUILD=build/memory_enable_eco1 \
  MEMORY_ENABLE_RTL=$(ECO1_SRC)/rtl \
  VIEW_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics
ECO1_OWN_CHECKS := memory-enable check-floorplan stage-report clock-report vt-report fanout-report scan-en-timing scan-shift four-state

eco1-checks:
	mkdir -p $(ECO1_REPORTS)
	cp $(FLOW_REPORTS)/scan_chains.rpt $(ECO1_REPORTS)/scan_chains.rpt
	mkdir -p build/memory_enable_eco1/run.test=eco1
	status=0; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECK_ARGS) || { echo "eco1 own check $$check failed"; status=1; }; \
	done; \
	exit $$status

eco1-views:
	status=0; \
	$(MAKE) --no-print-directory views $(ECO1_CHECK_ARGS) || { echo "eco1 hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory views-check $(ECO1_CHECK_ARGS) || { echo "eco1 hand-off views read-back failed"; status=1; }; \
	$(MAKE) --no-print-directory layout-picture $(ECO1_CHECK_ARGS) || { echo "eco1 layout picture failed"; status=1; }; \
	exit $$status
