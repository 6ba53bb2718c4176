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
