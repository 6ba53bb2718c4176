# Kingcup-CLU physical flow through placement (Yosys and OpenROAD)

FLOW_DIR      := flow
FLOW_BUILD    ?= build/kingcup_clu
FLOW_REPORTS  := $(FLOW_BUILD)/reports
FLOW_LOGS     := $(FLOW_BUILD)/logs
DESIGN_JSON   ?= design.json
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
KEY_DIMS      ?=
PYTHON        ?= python3
export KEY_DIMS
OPENROAD      ?= openroad
YOSYS         ?= yosys

# Design sources
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))')
export TOP         := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null || echo kingcup_clu)
export RTL_FILES   := $(call design_field,files)
export RTL_INCDIRS := $(call design_field,inc)
export RTL_DEFINES := $(call design_field,defines)

# Platform
export PLATFORM_DIR
export LIB_DIR     := $(FLOW_BUILD)/lib
export CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS  := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS  := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF, \
              asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
              asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
              asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Settings by stage
export CLOCK_PERIOD_PS   := 891
export CORE_UTILIZATION  ?= 0.54
export CORE_MARGIN       ?= 2.16
# Core outline frozen at RTL freeze: 54.1% of the frozen netlist (commit
# 5cd56d5) with every flop at scan-flop size, die 225.72 x 115.02 um
export CORE_SIZE         ?= 221.400 110.700
export MACRO_HALO        ?= 2.0
# Macros along the north edge in data-flow order: instance, master, left edge
# of the halo as a fraction of the core width, orientation (MY puts the
# fakeram pins east)
export MACRO_PLAN        ?= u_weight_mem fakeram7_64x256 0.0376 MY \
                            u_query_mem fakeram7_64x256 0.3286 MY \
                            u_accum_mem0 fakeram_256x128 0.6479 MY \
                            u_accum_mem1 fakeram_256x128 0.8638 R0
export TAP_CELL          ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE      ?= 25
export MIN_ROUTING_LAYER ?= M2
export MIN_CLOCK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER := M7
export SCAN_CHAINS       := 8
export PLACE_DENSITY     ?= 0.62
export CLONE_FANOUT      ?= 24
export GATE_CLONE_SINKS  ?= 20
export SLVT_LIMIT        ?= 0.32
export THREADS           ?= 4

# Files
export FLOW_SDC      := constraints/kingcup_clu_flow.sdc
export FUNC_SDC      := constraints/kingcup_clu_func.sdc
export BUILD_DIR     := $(FLOW_BUILD)
export REPORT_DIR    := $(FLOW_REPORTS)
export SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
export FLOORPLAN_ODB := $(FLOW_BUILD)/2_floorplan.odb
export PDN_ODB       := $(FLOW_BUILD)/3_pdn.odb
export SCAN_ODB      := $(FLOW_BUILD)/4_scan.odb
export GPL_ODB       := $(FLOW_BUILD)/5_gpl.odb
export CLONE_ODB     := $(FLOW_BUILD)/6_clone.odb
export PLACE_ODB     := $(FLOW_BUILD)/7_place.odb
export PLACE_DEF     := $(FLOW_BUILD)/7_place.def
export CHECK_ODB     ?= $(PLACE_ODB)
# Database that global placement starts from: the scan flops, or in a variant
# with spare cells the spare stage's database
export GPL_INPUT_ODB ?= $(SCAN_ODB)

# Floorplan and scan check: utilization at placement start, measured on the
# database that global placement starts from, and the accumulator channel and
# the band under the accumulators, in um between halos (minimum and maximum)
export FLOORPLAN_START_ODB    ?= $(GPL_INPUT_ODB)
export FLOORPLAN_UTILIZATION  ?= 50 60
export FLOORPLAN_CHANNEL      ?= 20 30
export FLOORPLAN_BAND         ?= 16 26
# Data pin order of release 1.1 along each edge, which every variant keeps
export PIN_ORDER_TABLE        ?= flow/variants/pins_release_1_1.txt
# Data pins placed from that table at floorplan (a variant's setting; the
# base places them by the pin placer against a first global placement)
export PIN_TABLE              ?=

FLOW_SDC_FILES := $(FLOW_SDC) $(FUNC_SDC)
OR_COMMON      := $(FLOW_DIR)/common.tcl
run_openroad    = mkdir -p $(FLOW_LOGS) && /usr/bin/time -f '$(1): %e s' -a -o $(FLOW_LOGS)/runtime.txt \
                  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log; \
                  test $${PIPESTATUS[0]} -eq 0

# A stage that fails leaves no checkpoint behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn scan gpl clone place check-floorplan stage-report synth-sizes flow-clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
scan: $(SCAN_ODB)
gpl: $(GPL_ODB)
clone: $(CLONE_ODB)
place: $(PLACE_ODB)

# Run-time copies of the kit's Liberty
$(LIB_DIR)/.copied:
	mkdir -p $(LIB_DIR)
	for lib in $(KIT_LIBS); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > $(LIB_DIR)/$$lib; \
	  else cp $(PLATFORM_DIR)/lib/NLDM/$$lib $(LIB_DIR)/$$lib; fi; \
	done
	touch $@

# 1. Synthesis
$(SYNTH_NETLIST): $(FLOW_DIR)/synth.tcl $(RTL_FILES) $(DESIGN_JSON) $(LIB_DIR)/.copied
	mkdir -p $(FLOW_LOGS)
	TMPDIR=/tmp /usr/bin/time -f 'synth: %e s' -a -o $(FLOW_LOGS)/runtime.txt \
	  $(YOSYS) -q -l $(FLOW_LOGS)/synth.log -c $(FLOW_DIR)/synth.tcl

# Cell counts at both key widths, each in its own folder
synth-sizes: $(LIB_DIR)/.copied
	for dims in 2 4; do \
	  $(MAKE) --no-print-directory KEY_DIMS=$$dims FLOW_BUILD=$(FLOW_BUILD)/key_dims_$$dims \
	    LIB_DIR=$(LIB_DIR) $(FLOW_BUILD)/key_dims_$$dims/1_synth.v || exit 1; \
	done
	mkdir -p $(FLOW_REPORTS)
	$(PYTHON) $(FLOW_DIR)/cell_counts.py $(FLOW_BUILD)/key_dims_2/reports/synth_stat.rpt \
	  $(FLOW_BUILD)/key_dims_4/reports/synth_stat.rpt | tee $(FLOW_REPORTS)/synth_sizes.rpt

# 2. Floorplan
$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,floorplan)

# 3. Power grid
$(PDN_ODB): $(FLOORPLAN_ODB) $(FLOW_DIR)/pdn.tcl $(OR_COMMON)
	$(call run_openroad,pdn)

# 4. Scan flops
$(SCAN_ODB): $(PDN_ODB) $(FLOW_DIR)/scan_swap.tcl $(OR_COMMON)
	$(call run_openroad,scan_swap)

# 4a. Spare cells, in a variant that has them (flow/spares.tcl)
ifneq ($(SPARE_ODB),)
export SPARE_ODB
$(SPARE_ODB): $(SCAN_ODB) $(FLOW_DIR)/spares.tcl $(OR_COMMON)
	$(call run_openroad,spares)
endif

# 5. Global placement and scan chains
$(GPL_ODB): $(GPL_INPUT_ODB) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,global_place)

# 6. Register cloning
$(CLONE_ODB): $(GPL_ODB) $(FLOW_DIR)/clone_operands.tcl $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,clone_operands)

# 7. Placement finish and reports
$(PLACE_ODB): $(CLONE_ODB) $(FLOW_DIR)/place_finish.tcl $(FLOW_DIR)/place_report.tcl $(FLOW_DIR)/render_layout.py \
              $(OR_COMMON) $(FLOW_SDC_FILES)
	$(call run_openroad,place_finish)
	$(call run_openroad,place_report)
	klayout -b -r $(FLOW_DIR)/render_layout.py -rd def_file=$(PLACE_DEF) -rd png_file=$(FLOW_REPORTS)/placed.png \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  > $(FLOW_LOGS)/render_layout.log 2>&1 || { cat $(FLOW_LOGS)/render_layout.log; exit 1; }

# Worst path of each hit pipeline stage against the slowest
STAGE_ODB ?= $(PLACE_ODB)
export STAGE_ODB STAGE_SPEF
stage-report: $(STAGE_ODB) $(FLOW_DIR)/stage_report.tcl
	$(call run_openroad,stage_report)

check-floorplan: $(PLACE_ODB) $(FLOW_DIR)/check_floorplan.tcl $(PIN_ORDER_TABLE)
	$(call run_openroad,check_floorplan)

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/1_synth.v $(FLOW_REPORTS) $(FLOW_LOGS)
