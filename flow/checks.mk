# Netlist simulations outside the sign-off command

PYTHON       ?= python3
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   ?= build/kingcup_clu
PLACE_ODB    ?= $(FLOW_BUILD)/7_place.odb
CHECKS_DIR   := build/scan_checks
NETLIST      ?= $(FLOW_BUILD)/final.v
NETLIST_DIR   = $(CHECKS_DIR)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

.PHONY: place-netlist scan-shift four-state

# Netlist of the placed database, to run both checks before routing
PLACED_NETLIST := $(CHECKS_DIR)/$(notdir $(FLOW_BUILD))/7_place.v
place-netlist: $(PLACED_NETLIST)
$(PLACED_NETLIST): $(PLACE_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(OPENROAD) -no_init -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { cat $(@D)/write_netlist.log; rm -f $@; exit 1; }
	test -s $@

scan-shift: $(NETLIST) flow/scan_shift.py tb/scan_shift_tb.sv
	$(PYTHON) flow/scan_shift.py --netlist $(NETLIST) --build $(NETLIST_DIR) --platform $(PLATFORM_DIR) \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt

four-state: $(NETLIST) flow/four_state.py flow/scan_shift.py
	$(PYTHON) flow/four_state.py --netlist $(NETLIST) --build $(NETLIST_DIR) --platform $(PLATFORM_DIR)

# scan_en against the shift clock at both corners, one session each
# An empty SCAN_EN_SPEF_DIR estimates parasitics from placement.
SCAN_EN_ODB      ?= $(FINAL_ODB)
SCAN_EN_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SCAN_EN_LOGS     ?= $(FLOW_LOGS)
.PHONY: scan-en-timing
scan-en-timing: $(SCAN_EN_ODB) flow/scan_en_timing.tcl
	mkdir -p $(SCAN_EN_LOGS)
	status=0; \
	for corner in SS FF; do \
	  log=$(SCAN_EN_LOGS)/scan_en_timing_$$corner.log; \
	  spef=; \
	  if [ -n "$(SCAN_EN_SPEF_DIR)" ]; then \
	    spef=$(SCAN_EN_SPEF_DIR)/$$corner.spef; \
	    if [ ! -s $$spef ]; then echo "scan_en timing at $$corner: $$spef missing" | tee $$log; status=1; continue; fi; \
	  else \
	    echo "scan_en timing at $$corner: SCAN_EN_SPEF_DIR is empty, parasitics are estimated from placement"; \
	  fi; \
	  CORNER=$$corner REPORT_ODB=$(SCAN_EN_ODB) SPEF=$$spef SCAN_EN_EDGE=$(SCAN_EN_EDGE) $(OPENROAD) -no_init -no_splash -exit flow/scan_en_timing.tcl \
	    > $$log 2>&1 || { echo "scan_en timing at $$corner failed, see $$log"; status=1; }; \
	  grep -v '^\[INFO ODB' $$log; \
	done; \
	exit $$status

# Hold buffers by endpoint class and stage
# The databases are not prerequisites, so a report never starts the flow.
HOLD_REPORT_ODB        ?= $(FINAL_ODB)
HOLD_REPORT_BEFORE_ODB ?= $(PLACE_ODB)
HOLD_REPORT_STAGES     ?= cts=$(CTS_ODB) grt=$(GRT_ODB) eco=$(ECO_ODB)
.PHONY: hold-report
hold-report: $(FLOW_DIR)/hold_report.tcl
	mkdir -p $(FLOW_LOGS)
	HOLD_REPORT_ODB=$(HOLD_REPORT_ODB) HOLD_REPORT_BEFORE_ODB=$(HOLD_REPORT_BEFORE_ODB) HOLD_REPORT_STAGES="$(HOLD_REPORT_STAGES)" \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/hold_report.tcl 2>&1 | tee $(FLOW_LOGS)/hold_report.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Hold slack at FF from each stage's estimate to the routed extraction
HOLD_STEP_CTS_ODB   ?= $(CTS_ODB)
HOLD_STEP_GRT_ODB   ?= $(GRT_ODB)
HOLD_STEP_ROUTE_ODB ?= $(ROUTE_ODB)
HOLD_STEP_NEAR_PS   ?= 25 60
.PHONY: hold-step
hold-step: $(FLOW_DIR)/hold_step.tcl
	mkdir -p $(FLOW_LOGS)
	for run in cts:$(HOLD_STEP_CTS_ODB):placement grt:$(HOLD_STEP_GRT_ODB):global_routing route:$(HOLD_STEP_ROUTE_ODB):extracted; do \
	  IFS=: read stage odb parasitics <<< "$$run"; \
	  HOLD_STEP_ODB=$$odb HOLD_STEP_PARASITICS=$$parasitics HOLD_STEP_SLACKS=$(FLOW_LOGS)/hold_step_$$stage.txt \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/hold_step.tcl > $(FLOW_LOGS)/hold_step_$$stage.log 2>&1 || \
	    { tail -20 $(FLOW_LOGS)/hold_step_$$stage.log; exit 1; }; \
	  tail -1 $(FLOW_LOGS)/hold_step_$$stage.log; \
	done
	HOLD_STEP_COMPARE="$(FLOW_LOGS)/hold_step_cts.txt $(FLOW_LOGS)/hold_step_grt.txt" HOLD_STEP_EXTRACTED=$(FLOW_LOGS)/hold_step_route.txt \
	  HOLD_STEP_NEAR_PS="$(HOLD_STEP_NEAR_PS)" $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/hold_step.tcl 2>&1 | tee $(FLOW_LOGS)/hold_step.log; \
	  test $${PIPESTATUS[0]} -eq 0
