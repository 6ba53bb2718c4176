# Compact derivative (release 2.0): release 1.2's function in a smaller outline
# with spare cells for metal-only fixes
#
# Every setting that differs from the base is here; the scripts are the
# base's. Used as 'make VARIANT=compact TARGET'. The derivation of each figure
# is in the Kingcup-CLU specification, "Compact derivative".

VARIANT_NAME := kingcup_clu_compact
FLOW_BUILD   := build/kingcup_clu_compact
CONFIG       := signoff/kingcup_clu_compact.toml
SIGNOFF_OUT  := build/signoff/kingcup_clu_compact

# Function: release 1.2's sources, the base RTL with ECO 1's patches applied
# to a copy (eco/eco1.mk makes it), resynthesised here
DESIGN_JSON  := eco/kingcup_clu_eco1.json
build/eco1/src/rtl/%.sv: build/eco1/src/.patched ;

# Outline
# 65% starting utilization of the synthesised netlist (flops at scan-flop
# size) with the spare cells counted, as a 2:1 core on the row and site grid.
# The band under the accumulators (15.4 um) is above what the assignment and
# cluster paths need from their M4 tracks (9 um, see FLOORPLAN_BAND).
export CORE_SIZE := 203.040 101.520

# Macros against the north edge in data-flow order, at the base's fractions of
# the core width, so that every logic column shrinks in proportion
export MACRO_PLAN := u_weight_mem fakeram7_64x256 0.0376 MY \
                     u_query_mem fakeram7_64x256 0.3286 MY \
                     u_accum_mem0 fakeram_256x128 0.6479 MY \
                     u_accum_mem1 fakeram_256x128 0.8638 R0

# Data pins from release 1.1's table, scaled to this core
export PIN_TABLE := flow/variants/pins_release_1_1.txt

# Spare cells, inserted before global placement
export SPARE_ODB           := $(FLOW_BUILD)/4a_spares.odb
export GPL_INPUT_ODB       := $(SPARE_ODB)
export SPARE_KINDS         := INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 AOI21x1 OAI21x1
export SPARE_FLAVOR        := L
export SPARE_REACH_UM      := 20
export SPARE_PLAN_REACH_UM := 17

# Placement density for a core whose free area outside the halos is about
# 56% filled at placement start
export PLACE_DENSITY := 0.66

# Floorplan and scan check limits of this variant
export FLOORPLAN_UTILIZATION := 60 70
export FLOORPLAN_BAND        := 9 26
export FLOORPLAN_CHANNEL     := 20 30

# Memory enable check on the patched RTL and bench, as for ECO 1. The
# check names each run's log after its plusargs, so the eco1 runs need a
# folder of that name.
MEMORY_ENABLE_DESIGN := $(DESIGN_JSON)
MEMORY_ENABLE_CONFIG := $(CONFIG)
MEMORY_ENABLE_RTL    := build/eco1/src/rtl
MEMORY_ENABLE_BUILD  := build/memory_enable_compact
VARIANT_PREPARE      := $(MAKE) --no-print-directory eco1-src && mkdir -p $(MEMORY_ENABLE_BUILD)/run.test=eco1
EARLY_OUT            := build/signoff/kingcup_clu_compact_early
VIEW_NAME            := $(VARIANT_NAME)
