# Kingcup-CLU build: model, bench, flow and sign-off

SHELL := /bin/bash

# Build folder lock
# Two make processes writing one build folder side by side corrupt each
# other's checkpoints, so the top-level make runs everything again under an
# exclusive lock on the folder and a second one stops at once. The command
# line is taken whole from the parent process, since make passes no -o
# option down to a sub-make.
ifeq ($(BUILD_LOCKED),)
BUILD_LOCK := $(patsubst %/,%,$(dir $(or $(FLOW_BUILD),build/kingcup_clu)))/.make.lock
LOCKED_GOALS := $(or $(MAKECMDGOALS),all)
.PHONY: $(LOCKED_GOALS) build-lock
$(firstword $(LOCKED_GOALS)): build-lock
$(wordlist 2,$(words $(LOCKED_GOALS)),$(LOCKED_GOALS)): build-lock ; @:
build-lock:
	@mkdir -p $(dir $(BUILD_LOCK))
	@arguments=(); while IFS= read -r -d '' argument; do arguments+=("$$argument"); done < /proc/$$PPID/cmdline; \
	  BUILD_LOCKED=1 flock -n -E 75 $(BUILD_LOCK) $(MAKE) --no-print-directory "$${arguments[@]:1}"; \
	  status=$$?; \
	  if [ $$status -eq 75 ]; then echo "make: $(BUILD_LOCK) is held by another make in this build folder" >&2; fi; \
	  exit $$status
else

PYTHON ?= python3

# Design variant
# The base is release 1.1's design, on which ECO 1 is made. VARIANT=compact
# builds the compact derivative of release 2.0 from the settings in
# flow/variants/compact.mk, in a build folder of its own.
VARIANT ?= base
ifneq ($(VARIANT),base)
include flow/variants/$(VARIANT).mk
endif
CONFIG      ?= signoff/kingcup_clu.toml
SIGNOFF_OUT ?= build/signoff/kingcup_clu
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

.PHONY: all tables cases model-test bench mutants early ci signoff clean

all: place

# Generated tables and bench cases
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/kingcup_model.py --self-test
	$(PYTHON) model/gen_tables.py --check
	$(PYTHON) model/gen_cases.py --check

# Function checks by the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mutants


# The combined sign-off and CI run each design in a make of its own, so that
# no variant inherits another's exported settings, and read no flow file
# themselves.
COMBINED_GOALS := $(filter signoff ci,$(MAKECMDGOALS))
ifeq ($(COMBINED_GOALS),)
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/fanout.mk
include tb/memory_enable.mk
include eco/eco1.mk
include eco/eco2.mk
endif

# Early sign-off of a placed database
EARLY_ODB ?= $(PLACE_ODB)
EARLY_OUT ?= build/signoff/early
early: $(EARLY_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_ODB) --out $(EARLY_OUT)

# Continuous integration: function checks, flow through placement, early
# sign-off, the patched model and bench of ECO 1, the compact derivative
# through global placement with its floorplan check and early sign-off, and
# the patched model and bench of ECO 2
# Run it as the only goal.
.PHONY: ci-base ci-compact
ci:
	$(MAKE) --no-print-directory VARIANT=base ci-base
	$(MAKE) --no-print-directory VARIANT=compact ci-compact

ci-base: model-test mutants memory-enable place check-floorplan early eco1-cases eco1-bench

ci-compact: $(GPL_ODB)
	$(MAKE) --no-print-directory check-floorplan PLACE_ODB=$(GPL_ODB) CHECK_ODB=$(GPL_ODB)
	$(MAKE) --no-print-directory early EARLY_ODB=$(GPL_ODB)
	$(MAKE) --no-print-directory eco2-cases
	$(MAKE) --no-print-directory eco2-bench
	$(MAKE) --no-print-directory eco2-timing-libs-test

# Sign-off of the design that VARIANT names: the sign-off command, then the
# project's own checks, the hand-off views, their read-back and the layout
# picture. Every step runs even when an earlier one fails, and the target
# fails if any did.
OWN_CHECKS := memory-enable check-floorplan stage-report clock-report vt-report fanout-report hold-report hold-step scan-en-timing scan-shift four-state clone-report
VARIANT_PREPARE ?= true

.PHONY: signoff-variant
signoff-variant: gds
	status=0; \
	$(VARIANT_PREPARE) || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check STAGE_ODB=$(FINAL_ODB) STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECK_ODB=$(FINAL_ODB) \
	    || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory views || { echo "hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory views-check || { echo "hand-off views read-back failed"; status=1; }; \
	$(MAKE) --no-print-directory layout-picture || { echo "layout picture failed"; status=1; }; \
	exit $$status

# Full sign-off from a clean checkout: the base (release 1.1) with ECO 1 on
# its routed database (release 1.2), and beside them the compact derivative
# (release 2.0) with ECO 2 on its routed database (release 2.1). Run it as
# the only goal. The two chains share only the patched sources, which are
# made first, and each writes a log of its own in build/logs; the target
# fails if any step of either failed.
SIGNOFF_LOGS := build/logs
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory VARIANT=base eco1-src
	$(MAKE) --no-print-directory VARIANT=compact eco2-src
	status=0; \
	( status=0; \
	  $(MAKE) --no-print-directory VARIANT=base signoff-variant || { echo "base sign-off failed"; status=1; }; \
	  for target in eco1-signoff eco1-checks eco1-views; do \
	    $(MAKE) --no-print-directory VARIANT=base $$target || { echo "$$target failed"; status=1; }; \
	  done; \
	  exit $$status ) > $(SIGNOFF_LOGS)/signoff_base.log 2>&1 & base=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory VARIANT=compact signoff-variant || { echo "compact sign-off failed"; status=1; }; \
	  for target in eco2-signoff eco2-checks eco2-views; do \
	    $(MAKE) --no-print-directory VARIANT=compact $$target || { echo "$$target failed"; status=1; }; \
	  done; \
	  exit $$status ) > $(SIGNOFF_LOGS)/signoff_compact.log 2>&1 & compact=$$!; \
	wait $$base || status=1; \
	wait $$compact || status=1; \
	for log in $(SIGNOFF_LOGS)/signoff_base.log $(SIGNOFF_LOGS)/signoff_compact.log; do \
	  echo "== $$log"; grep -E "^SIGNOFF |failed$$|^views rename|^check_floorplan:|^eco2 timing" $$log; \
	done; \
	exit $$status

clean:
	rm -rf build/kingcup_clu build/kingcup_clu_compact build/eco1 build/eco2 build/signoff

endif
