# Wrapped-group count sources

PYTHON ?= python3
SIGNOFF_CORES ?= 8
WRAPS_BUILD ?= build/wraps
WRAPS_ECO = eco/wraps
WRAPS_SOURCES = $(WRAPS_BUILD)/src
WRAPS_PATCHES = $(wildcard $(addprefix $(WRAPS_ECO)/,rtl.patch model.patch tb.patch))

# Content hash of a folder, by relative path, without Python's byte code
wraps_hash = (cd $(1) && find . -type f ! -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum) \
  | sha256sum | cut -d' ' -f1

.PHONY: wraps-sources wraps-model wraps-cases wraps-bench

# Patch a fresh copy of the sources, and replace the copy only when its content changes. The copy keeps its
# dates otherwise, so that a newer checkout of unchanged files rebuilds nothing downstream.
wraps-sources:
	@set -e; \
	staging=$(WRAPS_BUILD)/src.new; \
	rm -rf $$staging; \
	mkdir -p $$staging/tests; \
	echo "wraps-sources: copying rtl model tb tests/cases"; \
	rsync -a --exclude __pycache__ rtl model tb $$staging/; \
	rsync -a tests/cases $$staging/tests/; \
	for patch in $(WRAPS_PATCHES); do \
	  echo "wraps-sources: applying $$patch"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $$staging < $$patch; \
	done; \
	echo "wraps-sources: adding $$(ls $(WRAPS_ECO)/cases/*.hex | wc -l) case files of $(WRAPS_ECO)/cases"; \
	cp $(WRAPS_ECO)/cases/*.hex $$staging/tests/cases/; \
	fresh=$$( $(call wraps_hash,$$staging) ); \
	current=$$( [ -d $(WRAPS_SOURCES) ] && $(call wraps_hash,$(WRAPS_SOURCES)) || true ); \
	if [ "$$fresh" = "$$current" ]; then \
	  rm -rf $$staging; \
	  echo "wraps-sources: $(WRAPS_SOURCES) is up to date ($$fresh)"; \
	else \
	  rm -rf $(WRAPS_SOURCES); \
	  mv $$staging $(WRAPS_SOURCES); \
	  echo "wraps-sources: $(WRAPS_SOURCES) rebuilt ($$fresh)"; \
	fi

# Check the patched reference model
wraps-model: wraps-sources
	cd $(WRAPS_SOURCES) && $(PYTHON) -B model/mct_model.py --selftest

# Regenerate the cases in a scratch folder, then require them in the copy and, where they differ from the
# release's cases, in eco/wraps/cases
wraps-cases: wraps-sources
	@set -e; \
	scratch=$(WRAPS_BUILD)/cases.scratch; \
	rm -rf $$scratch; \
	$(PYTHON) -B $(WRAPS_SOURCES)/model/gen_cases.py --out $$scratch; \
	status=0; \
	diff -rq $$scratch $(WRAPS_SOURCES)/tests/cases || status=1; \
	for file in $$scratch/*.hex; do \
	  kept=$(WRAPS_ECO)/cases/$$(basename $$file); \
	  if cmp -s $$file tests/cases/$$(basename $$file); then \
	    [ ! -e $$kept ] || { echo "wraps-cases: $$kept equals the release's case"; status=1; }; \
	  else \
	    cmp -s $$file $$kept || { echo "wraps-cases: $$kept differs from the generator's"; status=1; }; \
	  fi; \
	done; \
	for file in $(WRAPS_ECO)/cases/*.hex; do \
	  [ -e $$scratch/$$(basename $$file) ] || { echo "wraps-cases: $$file is not generated"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "wraps-cases: FAIL"; exit 1; fi; \
	echo "wraps-cases: $$(ls $$scratch/*.hex | wc -l) generated files match the copy and $(WRAPS_ECO)/cases"

# Run the patched testbench on the patched RTL
wraps-bench: wraps-sources
	signoff run signoff/mct_wraps.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/wraps-bench
