# Release 1.5: the frame slip ECO's sources, model, vectors and bench

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/frame_error.patch
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_TREES := rtl tb model tests
ECO_STAMP := $(ECO)/source.txt

.PHONY: eco-source eco-model-test eco-vectors-check eco-sim eco-sim-case

# Patched copy
# The frozen sources of release 1.4 stay as they are, and the patch is applied
# to a copy, which the ECO's design description names. The copy is made again
# whenever the patch or any copied file changes. A hunk that needs fuzz or an
# offset fails, since the patch must fit the frozen sources exactly.
$(ECO_STAMP): $(ECO_PATCH) $(shell find $(ECO_TREES) -type f)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_TREES) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
	  || { cat $(ECO)/patch.log; rm -rf $(ECO_SRC); echo "the patch does not apply"; exit 1; }
	@! grep -q 'offset' $(ECO)/patch.log || { cat $(ECO)/patch.log; rm -rf $(ECO_SRC); echo "the patch applies only at an offset"; exit 1; }
	cp $(ECO)/patch.log $@

eco-source: $(ECO_STAMP)

eco-model-test: $(ECO_STAMP)
	python3 $(ECO_SRC)/model/test_iqc_model.py

# Vectors
# The patched model writes them again in a scratch tree, and they must equal
# the patched copies.
ECO_VECTORS := $(ECO)/vectors

eco-vectors-check: $(ECO_STAMP)
	rm -rf $(ECO_VECTORS)
	mkdir -p $(ECO_VECTORS)/rtl $(ECO_VECTORS)/tests/cases
	cp -a $(ECO_SRC)/model $(ECO_VECTORS)/
	cp $(ECO_SRC)/rtl/iqc_pkg.sv $(ECO_VECTORS)/rtl/
	cp $(ECO_SRC)/tests/cases/make_vectors.py $(ECO_VECTORS)/tests/cases/
	python3 $(ECO_VECTORS)/tests/cases/make_vectors.py
	@written=$$(ls $(ECO_VECTORS)/tests/cases/*.hex | wc -l); [ $$written -gt 0 ] || { echo "no vector file written"; exit 1; }; \
	failed=0; for file in $(ECO_VECTORS)/tests/cases/*.hex; do \
	  cmp -s $$file $(ECO_SRC)/tests/cases/$$(basename $$file) \
	    || { echo "FAIL  $$(basename $$file) differs from the model's"; failed=1; }; \
	done; [ $$failed -eq 0 ] && echo "$$written vector files equal the model's"

# Bench
# Every run of the ECO's design description, with its plusargs, from the
# repository's root as sign-off runs them. ECO_TESTS picks runs by test name.
ECO_SIM := $(ECO)/sim
ECO_TESTS ?=
eco_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(ECO_DESIGN))
ECO_RTL = $(call eco_field,["files"])
ECO_BENCH_FILES = $(call eco_field,["bench"]["files"])
ECO_BENCH_MODELS = $(addprefix $(ECO_SRC)/,$(BENCH_MODELS))

# File list of a bench run in a folder, with the design files given
eco_files = printf '%s\n' $(2) $(filter %_pkg.sv,$(ECO_BENCH_FILES)) $(ECO_BENCH_MODELS) \
	$(filter-out %_pkg.sv,$(ECO_BENCH_FILES)) $(CELL_MODELS) > $(1)/files.f

# Runs, one line each: test name, then the run's plusargs
eco_runs = python3 -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	[print(run.split()[0].split("=", 1)[1], run) for run in runs if len(sys.argv) == 2 or run.split()[0].split("=", 1)[1] in sys.argv[2:]]' \
	$(ECO_DESIGN) $(1) > $(2)

eco-sim: $(ECO_STAMP)
	@mkdir -p $(ECO_SIM)
	@$(call eco_files,$(ECO_SIM),$(ECO_RTL))
	@$(call eco_runs,$(ECO_TESTS),$(ECO_SIM)/runs.txt)
	@[ -s $(ECO_SIM)/runs.txt ] || { echo "no run of the ECO's bench matches '$(ECO_TESTS)'"; exit 1; }
	@failed=0; while read -r -u 3 test plusargs; do \
	  $(SIMULATE_BENCH) -f $(ECO_SIM)/files.f --top maribo_iqc_tb $$plusargs > $(ECO_SIM)/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(ECO_SIM)/$$test.log); echo "$$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done 3< $(ECO_SIM)/runs.txt; [ $$failed -eq 0 ]

# The frame slip test on broken copies of the patched RTL: with the slip term
# tied low, and with a clearing write that wins over a slip in the same
# cycle. Each recipe must change exactly one line, and each run must end on a
# line other than BENCH PASS or with a non-zero exit status, with the bench
# reporting a wrong STATUS.
ECO_CASE := $(ECO)/sim-case
ECO_CASES := frame_slip_cut:iqc_distributor frame_error_clear_wins:iqc_registers

eco-sim-case: $(ECO_STAMP)
	@failed=0; for entry in $(ECO_CASES); do \
	  recipe=$${entry%%:*}; module=$${entry##*:}; folder=$(ECO_CASE)/$$recipe; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $(ECO_SRC)/tests/cases/$$recipe.sed $(ECO_SRC)/rtl/$$module.sv > $$folder/$$module.sv; \
	  changed=$$(diff $(ECO_SRC)/rtl/$$module.sv $$folder/$$module.sv | grep -c '^>'); \
	  if [ $$changed -ne 1 ]; then echo "$$recipe: the recipe changed $$changed lines, not one"; failed=1; continue; fi; \
	  design=$$(printf '%s\n' $(ECO_RTL) | sed "s|^$(ECO_SRC)/rtl/$$module\.sv\$$|$$folder/$$module.sv|"); \
	  $(call eco_files,$$folder,$$design); \
	  $(SIMULATE_BENCH) -f $$folder/files.f --top maribo_iqc_tb +test=frame_slips > $$folder/run.log 2>&1; \
	  status=$$?; last=$$(tail -1 $$folder/run.log); echo "$$recipe: exit status $$status, last line: $$last"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$recipe: the bench passed it"; failed=1; \
	  elif ! grep -q 'register 002 reads' $$folder/run.log; then echo "$$recipe: the run failed, but not on STATUS"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "refused, as it should be"
