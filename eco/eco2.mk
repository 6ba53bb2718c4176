# ECO 2: a hit with zero energy touches no cluster, made by metal only on the
# signed-off database of the compact derivative (release 2.0)
#
# Used as 'make VARIANT=compact TARGET'. The derivative's sources stay as
# they are. ECO 1's patches and then ECO 2's are applied to a copy under
# build/eco2/src, which the ECO's design file names, and the spare cells of
# the derivative's final.odb are wired to the logic by script.

ECO2_BUILD       := build/eco2
ECO2_SRC         := $(ECO2_BUILD)/src
ECO2_PATCHES     := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_DESIGN      := eco/kingcup_clu_eco2.json
ECO2_CONFIG      := signoff/kingcup_clu_compact_eco2.toml
ECO2_SIGNOFF     := build/signoff/kingcup_clu_compact_eco2
ECO2_SRC_FILES   := $(shell find rtl model tb -type f 2>/dev/null) design.json

.PHONY: eco2-src eco2-cases eco2-bench

eco2-src: $(ECO2_SRC)/.patched

# Patched copy of the sources
$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO2_SRC_FILES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

# Bench cases of the patched model, and the bench on the patched RTL
# Runs whose expected words change under the rule, and the new runs, are kept
# under tests/cases/eco2. The others are ECO 1's or the base design's own.
ECO2_RUNS = $(shell sed -n 's/.*"+test=\([a-z0-9_\/]*\)".*/\1/p' $(ECO2_DESIGN))
eco2-cases: $(ECO2_SRC)/.patched
	$(PYTHON) $(ECO2_SRC)/model/kingcup_model.py --self-test
	for run in $(ECO2_RUNS); do \
	  case $$run in */*) folder=tests/cases/$${run%/*}; name=$${run#*/};; *) folder=tests/cases; name=$$run;; esac; \
	  $(PYTHON) $(ECO2_SRC)/model/gen_cases.py --check --output $$folder --run $$name || exit 1; \
	done

eco2-bench: $(ECO2_SRC)/.patched
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO2_SIGNOFF)_bench

# Synthesis of the patched RTL, in a build folder of its own, for the
# equivalence check of the ECO database
ECO2_SYNTH := $(ECO2_BUILD)/synth/1_synth.v
.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth.done

$(ECO2_BUILD)/synth.done: $(ECO2_SRC)/.patched $(FLOW_DIR)/synth.tcl $(ECO2_DESIGN) $(LIB_DIR)/.copied
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_BUILD)/synth LIB_DIR=$(LIB_DIR) DESIGN_JSON=$(ECO2_DESIGN) \
	  $(ECO2_SYNTH)
	touch $@

# Spares wired to the logic, and the changed nets' global routes
ECO2_BASE_ODB    ?= $(FINAL_ODB)
ECO2_EDIT_ODB    := $(ECO2_BUILD)/eco2_edit.odb
ECO2_ROUTE_ODB   := $(ECO2_BUILD)/eco2_routed.odb
ECO2_ROUTE_DEF   := $(ECO2_BUILD)/eco2_routed.def
ECO2_FINAL_ODB   := $(ECO2_BUILD)/final.odb
ECO2_FINAL_DEF   := $(ECO2_BUILD)/final.def
ECO2_FINAL_V     := $(ECO2_BUILD)/final.v
ECO2_FINAL_GDS   := $(ECO2_BUILD)/final.gds
ECO2_REPORTS     := $(ECO2_BUILD)/reports
ECO2_LOGS        := $(ECO2_BUILD)/logs
ECO2_ROUTE_TRIES ?= 4
export ECO2_TOP_LAYER ?= M4
ECO2_ENV = BUILD_DIR=$(ECO2_BUILD) REPORT_DIR=$(ECO2_REPORTS) LIB_DIR=$(LIB_DIR)

.PHONY: eco2 eco2-edit eco2-route
eco2-edit: $(ECO2_EDIT_ODB)
eco2-route: $(ECO2_ROUTE_ODB)
eco2: $(ECO2_FINAL_ODB)

$(ECO2_EDIT_ODB): $(ECO2_BASE_ODB) eco/eco2_edit.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	mkdir -p $(ECO2_LOGS)
	$(ECO2_ENV) ECO2_BASE_ODB=$(ECO2_BASE_ODB) ECO2_EDIT_ODB=$@ \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_edit.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_edit.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Detailed route of the changed nets
# An attempt that stops on a pin without access (exit status 3) leaves a
# database with that net's wires removed, and the next attempt starts from it.
$(ECO2_ROUTE_ODB): $(ECO2_EDIT_ODB) eco/eco2_route.tcl $(OR_COMMON)
	mkdir -p $(ECO2_LOGS)
	rm -f $(ECO2_BUILD)/eco2_retry_*.odb
	input=$(ECO2_EDIT_ODB); \
	for attempt in $$(seq 1 $(ECO2_ROUTE_TRIES)); do \
	  retry=$(ECO2_BUILD)/eco2_retry_$$attempt.odb; \
	  $(ECO2_ENV) ECO2_ROUTE_IN_ODB=$$input ECO2_ROUTE_RETRY_ODB=$$retry ECO2_ROUTE_ODB=$@ ECO2_ROUTE_DEF=$(ECO2_ROUTE_DEF) \
	    $(OPENROAD) -no_init -no_splash -exit eco/eco2_route.tcl > $(ECO2_LOGS)/eco2_route_$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E '^eco2 route|DRT-1231|violations\.$$|Complete detail routing|Total wire length =' $(ECO2_LOGS)/eco2_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(ECO2_LOGS)/eco2_route_$$attempt.log; exit 1; fi; \
	  input=$$retry; \
	done; \
	echo "eco2 route: no clean route after $(ECO2_ROUTE_TRIES) attempts"; exit 1

# Nets and layers that the change touched, from the derivative's DEF and the
# routed ECO database's
ECO2_BASE_DEF ?= $(FINAL_DEF)
ECO2_TOUCHED  := $(ECO2_REPORTS)/eco2_touched_nets.txt
$(ECO2_TOUCHED): $(ECO2_ROUTE_ODB) $(ECO2_BASE_DEF) eco/eco2_changes.py
	mkdir -p $(ECO2_REPORTS)
	$(PYTHON) eco/eco2_changes.py $(ECO2_BASE_DEF) $(ECO2_ROUTE_DEF) --nets $@ --report $(ECO2_REPORTS)/eco2_changes.rpt

# Timing before and after the change, at SS and FF in both modes
# Each corner and mode is a session of its own; the four of a database run
# side by side.
# The sessions read run-time Liberty copies whose clock gates pass the clock
# while held open, as scan_en holds them in the shift mode
# (eco/eco2_timing_libs.py).
ECO2_TIMING_THREADS ?= 2
ECO2_TIMING_LIBS := $(ECO2_BUILD)/timing_lib
$(ECO2_TIMING_LIBS)/.copied: $(LIB_DIR)/.copied eco/eco2_timing_libs.py
	rm -rf $(ECO2_TIMING_LIBS)
	$(PYTHON) eco/eco2_timing_libs.py $(LIB_DIR) $(ECO2_TIMING_LIBS)
	touch $@

$(ECO2_BUILD)/timing.done: $(ECO2_TOUCHED) $(ECO2_BASE_ODB) eco/eco2_timing.tcl $(OR_COMMON) $(FLOW_SDC_FILES) $(SHIFT_SDC) \
                           $(ECO2_TIMING_LIBS)/.copied
	status=0; \
	for label in before:$(ECO2_BASE_ODB) after:$(ECO2_ROUTE_ODB); do \
	  pids=; \
	  for run in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	    for corner in SS FF; do \
	      log=$(ECO2_LOGS)/eco2_timing_$${label%%:*}_$${run%%:*}_$$corner.log; \
	      $(ECO2_ENV) LIB_DIR=$(ECO2_TIMING_LIBS) THREADS=$(ECO2_TIMING_THREADS) ECO2_TIMING_ODB=$${label#*:} ECO2_TIMING_LABEL=$${label%%:*} \
	        ECO2_TIMING_MODE=$${run%%:*} ECO2_TIMING_SDC=$${run#*:} ECO2_TIMING_CORNER=$$corner ECO2_TOUCHED_NETS=$(ECO2_TOUCHED) \
	        $(OPENROAD) -no_init -no_splash -exit eco/eco2_timing.tcl > $$log 2>&1 & pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h -E "^eco2 timing|Error" $(ECO2_LOGS)/eco2_timing_*.log; \
	exit $$status
	touch $@

# Fill and final views, by the flow's own finish script
# Fill finds no gap, since no cell was added or moved.
$(ECO2_FINAL_ODB): $(ECO2_BUILD)/timing.done $(FLOW_DIR)/finish.tcl $(OR_COMMON)
	$(ECO2_ENV) ECO_ODB=$(ECO2_ROUTE_ODB) FINAL_ODB=$@ FINAL_DEF=$(ECO2_FINAL_DEF) FINAL_V=$(ECO2_FINAL_V) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/finish.tcl 2>&1 | tee $(ECO2_LOGS)/finish.log; \
	  test $${PIPESTATUS[0]} -eq 0

ECO2_GDS_INPUTS = $(FLOW_DIR)/stream_gds.py
$(ECO2_FINAL_GDS): $(ECO2_FINAL_ODB) $(ECO2_GDS_INPUTS)
	klayout -b -r $(FLOW_DIR)/stream_gds.py -rd def_file=$(ECO2_FINAL_DEF) -rd gds_file=$@ -rd top=$(TOP) \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" > $(ECO2_LOGS)/stream_gds.log 2>&1 || { cat $(ECO2_LOGS)/stream_gds.log; exit 1; }

# Sign-off of the ECO database
.PHONY: eco2-signoff eco2-checks eco2-views
eco2-signoff: $(ECO2_FINAL_GDS) $(ECO2_BUILD)/synth.done
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF)

# Own checks on the ECO database
# The flow's check targets run on the ECO's files, each named with -o so
# that make never starts the flow in the ECO's folder. The floorplan check
# reads the derivative's spare-stage database and the list of spares that
# the ECO used. The hold report and hold step judge the flow's stage
# databases, which an ECO has none of, so they stay with the derivative.
ECO2_CHECK_ARGS = FLOW_BUILD=$(ECO2_BUILD) LIB_DIR=$(LIB_DIR) \
  -o $(ECO2_FINAL_ODB) -o $(ECO2_FINAL_V) -o $(ECO2_FINAL_GDS) \
  FINAL_ODB=$(ECO2_FINAL_ODB) FINAL_DEF=$(ECO2_FINAL_DEF) FINAL_V=$(ECO2_FINAL_V) FINAL_GDS=$(ECO2_FINAL_GDS) \
  PLACE_ODB=$(ECO2_FINAL_ODB) CHECK_ODB=$(ECO2_FINAL_ODB) SCAN_ODB=$(SCAN_ODB) \
  SPARE_ODB=$(SPARE_ODB) FLOORPLAN_START_ODB=$(SPARE_ODB) SPARE_USED=$(ECO2_REPORTS)/eco2_spares_used.txt \
  STAGE_ODB=$(ECO2_FINAL_ODB) STAGE_SPEF=$(ECO2_SIGNOFF)/parasitics/SS.spef \
  CLOCK_REPORT_ODB=$(ECO2_FINAL_ODB) CLOCK_SPEF_DIR=$(ECO2_SIGNOFF)/parasitics \
  VT_REPORT_ODB=$(ECO2_FINAL_ODB) FANOUT_ODB=$(ECO2_FINAL_ODB) \
  SCAN_EN_ODB=$(ECO2_FINAL_ODB) SCAN_EN_SPEF_DIR=$(ECO2_SIGNOFF)/parasitics \
  CLONE_REPORT_ODB=$(ECO2_FINAL_ODB) CLONE_REPORT_SPEF=$(ECO2_SIGNOFF)/parasitics/SS.spef \
  NETLIST=$(ECO2_FINAL_V) FLOW_REPORTS=$(ECO2_REPORTS) FLOW_LOGS=$(ECO2_LOGS) \
  MEMORY_ENABLE_DESIGN=$(ECO2_DESIGN) MEMORY_ENABLE_CONFIG=$(ECO2_CONFIG) MEMORY_ENABLE_BUILD=build/memory_enable_eco2 \
  MEMORY_ENABLE_RTL=$(ECO2_SRC)/rtl MEMORY_ENABLE_MONITOR=$(ECO2_SRC)/tb/memory_enable_monitor.sv \
  VIEW_SPEF_DIR=$(ECO2_SIGNOFF)/parasitics
ECO2_OWN_CHECKS := memory-enable check-floorplan stage-report clock-report vt-report fanout-report scan-en-timing scan-shift four-state clone-report

eco2-checks:
	mkdir -p $(ECO2_REPORTS) build/memory_enable_eco2/run.test=eco1 build/memory_enable_eco2/run.test=eco2
	cp $(FLOW_REPORTS)/scan_chains.rpt $(FLOW_REPORTS)/clone.rpt $(ECO2_REPORTS)/
	status=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_ARGS) || { echo "eco2 own check $$check failed"; status=1; }; \
	done; \
	exit $$status

eco2-views:
	status=0; \
	$(MAKE) --no-print-directory views $(ECO2_CHECK_ARGS) || { echo "eco2 hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory views-check $(ECO2_CHECK_ARGS) || { echo "eco2 hand-off views read-back failed"; status=1; }; \
	$(MAKE) --no-print-directory layout-picture $(ECO2_CHECK_ARGS) || { echo "eco2 layout picture failed"; status=1; }; \
	exit $$status

# Picture of the change: the wires and vias that differ from the derivative,
# over the kept wiring, in the window of the used spare clusters (um)
ECO2_PICTURE_WINDOW ?= 148 66 182 108
.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL_ODB) eco/eco2_picture.py
	klayout -b -r eco/eco2_picture.py -rd before_def=$(ECO2_BASE_DEF) -rd after_def=$(ECO2_FINAL_DEF) \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd png_file=$(ECO2_REPORTS)/eco2_change.png -rd window="$(ECO2_PICTURE_WINDOW)"

# Check of the run-time Liberty copies: every clock gate of the kit loses the
# condition of its open arc and nothing else, and a folder whose clock gates
# hold no such condition any more is refused.
.PHONY: eco2-timing-libs-test
eco2-timing-libs-test: $(LIB_DIR)/.copied eco/eco2_timing_libs.py
	rm -rf $(ECO2_BUILD)/timing_lib_test
	$(PYTHON) eco/eco2_timing_libs.py $(LIB_DIR) $(ECO2_BUILD)/timing_lib_test/first
	for lib in $(LIB_DIR)/*SEQ*.lib; do \
	  copy=$(ECO2_BUILD)/timing_lib_test/first/$$(basename $$lib); \
	  gates=$$(grep -c 'clock_gating_integrated_cell' $$lib); \
	  lost=$$(diff $$lib $$copy | grep -c '^<'); \
	  added=$$(diff $$lib $$copy | grep -c '^>'); \
	  whens=$$(diff $$lib $$copy | grep '^<' | grep -c 'when : "(ENA) + (!ENA \* SE)";'); \
	  echo "timing libs test: $$(basename $$lib): $$gates clock gates, $$lost lines dropped, $$whens of them open-arc conditions, $$added added"; \
	  if [ $$gates -eq 0 ] || [ $$lost -ne $$gates ] || [ $$whens -ne $$gates ] || [ $$added -ne 0 ]; then exit 1; fi; \
	done
	if $(PYTHON) eco/eco2_timing_libs.py $(ECO2_BUILD)/timing_lib_test/first $(ECO2_BUILD)/timing_lib_test/second; then \
	  echo "timing libs test: copies without conditioned clock-gate arcs were accepted"; exit 1; \
	else echo "timing libs test: copies without conditioned clock-gate arcs refused, as they must be"; fi

# Faulty inputs for the timing stage, which must fail on each
# 1. A copy of the routed ECO database whose three detector gates in series
#    on the path from energy_25[6] to valid_26 (the AOI21 at the register's
#    D pin, then the AND2 and the NOR2 before it) are wired from far free
#    spares, each the farthest of its kind from where the one before went
#    (eco2_fault.tcl), routed by the ECO's route stage: the pass rule must
#    fail at SS.
# 2. The routed ECO database with the SPEF of the stage's func SS session
#    less the parasitics of the first gate's output net: the annotation check
#    must fail.
ECO2_FAULT := $(ECO2_BUILD)/fault
ECO2_FAULT_NETS ?= eco2_valid_nonzero eco2_zero_high eco2_none_3
ECO2_FAULT_ENV = BUILD_DIR=$(ECO2_FAULT) REPORT_DIR=$(ECO2_FAULT)/reports LIB_DIR=$(ECO2_TIMING_LIBS)
.PHONY: eco2-timing-faults
eco2-timing-faults: $(ECO2_BUILD)/timing.done eco/eco2_fault.tcl eco/eco2_spef_drop.py eco/eco2_route.tcl
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)/reports $(ECO2_FAULT)/logs
	cp $(ECO2_REPORTS)/eco2_timing_before_*.rpt $(ECO2_FAULT)/reports/
	$(ECO2_FAULT_ENV) ECO2_ROUTE_ODB=$(ECO2_ROUTE_ODB) ECO2_SPARES_USED=$(ECO2_REPORTS)/eco2_spares_used.txt ECO2_FAULT_NETS="$(ECO2_FAULT_NETS)" \
	  ECO2_FAULT_EDIT_ODB=$(ECO2_FAULT)/fault_edit.odb \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_fault.tcl > $(ECO2_FAULT)/logs/fault_edit.log 2>&1 || \
	  { tail -20 $(ECO2_FAULT)/logs/fault_edit.log; exit 1; }
	grep "^eco2 fault" $(ECO2_FAULT)/logs/fault_edit.log
	$(ECO2_FAULT_ENV) ECO2_ROUTE_IN_ODB=$(ECO2_FAULT)/fault_edit.odb ECO2_ROUTE_RETRY_ODB=$(ECO2_FAULT)/fault_retry.odb \
	  ECO2_ROUTE_ODB=$(ECO2_FAULT)/fault_routed.odb ECO2_ROUTE_DEF=$(ECO2_FAULT)/fault_routed.def \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_route.tcl > $(ECO2_FAULT)/logs/fault_route.log 2>&1 || \
	  { tail -20 $(ECO2_FAULT)/logs/fault_route.log; exit 1; }
	grep -E '^eco2 route' $(ECO2_FAULT)/logs/fault_route.log
	$(PYTHON) eco/eco2_changes.py $(ECO2_BASE_DEF) $(ECO2_FAULT)/fault_routed.def \
	  --nets $(ECO2_FAULT)/reports/touched_nets.txt --report $(ECO2_FAULT)/reports/changes.rpt
	status=0; \
	$(ECO2_FAULT_ENV) THREADS=$(ECO2_TIMING_THREADS) ECO2_TIMING_ODB=$(ECO2_FAULT)/fault_routed.odb ECO2_TIMING_LABEL=after \
	  ECO2_TIMING_MODE=func ECO2_TIMING_SDC=$(FUNC_SDC) ECO2_TIMING_CORNER=SS ECO2_TOUCHED_NETS=$(ECO2_FAULT)/reports/touched_nets.txt \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_timing.tcl > $(ECO2_FAULT)/logs/fault_timing.log 2>&1 && status=1; \
	grep -h -E "^eco2 timing|Error" $(ECO2_FAULT)/logs/fault_timing.log; \
	grep -q "eco2 timing: func at SS violated" $(ECO2_FAULT)/logs/fault_timing.log || status=1; \
	$(PYTHON) eco/eco2_spef_drop.py $(ECO2_BUILD)/eco2_timing_after_func_SS.spef $(firstword $(ECO2_FAULT_NETS)) \
	  $(ECO2_FAULT)/dropped.spef || status=1; \
	$(ECO2_FAULT_ENV) THREADS=$(ECO2_TIMING_THREADS) ECO2_TIMING_ODB=$(ECO2_ROUTE_ODB) ECO2_TIMING_LABEL=after \
	  ECO2_TIMING_MODE=func ECO2_TIMING_SDC=$(FUNC_SDC) ECO2_TIMING_CORNER=SS ECO2_TOUCHED_NETS=$(ECO2_TOUCHED) \
	  ECO2_TIMING_SPEF=$(ECO2_FAULT)/dropped.spef \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_timing.tcl > $(ECO2_FAULT)/logs/fault_spef.log 2>&1 && status=1; \
	grep -h -E "^eco2 timing|Error" $(ECO2_FAULT)/logs/fault_spef.log; \
	grep -q "drivers with loads and" $(ECO2_FAULT)/logs/fault_spef.log || status=1; \
	if [ $$status -eq 0 ]; then echo "eco2 timing faults: the stage failed on both faulty inputs, as it must"; \
	else echo "eco2 timing faults: the stage did not fail as it must"; fi; \
	exit $$status
