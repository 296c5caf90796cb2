# ============================================================================
# Makefile    Build, test and implementation flow of the splitter
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp
export PYTHONPATH := $(CURDIR)/model

BUILD   ?= build
STAGE   := python3 flow/stage.py
TOP     := splitter_top
SEEDS   ?= 1 2 3 4 5 6 7 8
SEED    ?= 1
LOW     := nice -n 10

RTL_FILES := $(shell grep -v '^\#' rtl/files.f)
LPF       := constraints/splitter.lpf
FLOORPLAN := flow/floorplan.py

# ---------------------------------------------------------------- test (CI)
# The short cases run once, in the coverage build of the top-level testbench,
# which makes every check of top-tb. The longest stages are listed first, so
# that a parallel make starts them at once. Synthesis and the planted faults
# finish well inside the coverage run, so they run at a lower priority and
# leave the cores to its build and cases.
.PHONY: test
test: coverage faults synth pack docs lint pins model-test flow-test rs-tb bridge-tb spi-tb regs-tb \
      packetizer-tb
	@echo "test: every stage passed"

# ---------------------------------------------------------------- documents
.PHONY: docs
docs:
	python3 flow/doc_check.py doc/*.rst

# ---------------------------------------------------------------- lint
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(TOP) \
	    flow/lint.vlt /usr/local/share/yosys/ecp5/cells_bb.v \
	    +incdir+/usr/local/share/yosys/ecp5 -v /usr/local/share/yosys/ecp5/cells_sim.v $(RTL_FILES)
	@echo "lint: clean"

# ---------------------------------------------------------------- pins
.PHONY: pins
pins:
	python3 flow/pin_check.py $(LPF)
	python3 flow/pin_table.py $(LPF) $(BUILD)/pins/pin_table.rst
	diff -u doc/pin_table.rst $(BUILD)/pins/pin_table.rst

# ---------------------------------------------------------------- model
.PHONY: model-test
model-test:
	cd model && python3 -m pytest -q tests

# ---------------------------------------------------------------- flow scripts
.PHONY: flow-test
flow-test:
	python3 -m pytest -q -p no:cacheprovider flow/tests

# ---------------------------------------------------------------- unit testbenches
.PHONY: rs-tb
rs-tb:
	tests/rs/run.sh $(BUILD)/rs_tb

.PHONY: bridge-tb
bridge-tb:
	tests/bridge/run.sh $(BUILD)/bridge_tb

.PHONY: regs-tb
regs-tb:
	tests/regs/run.sh $(BUILD)/regs_tb

# The packetizer of commit 7802aee is planted on every run.
.PHONY: packetizer-tb
packetizer-tb:
	tests/packetizer/run.sh $(BUILD)/packetizer_tb --plant-fault

# ---------------------------------------------------------------- top-level testbench
.PHONY: spi-tb
spi-tb:
	tests/spi/run.sh $(BUILD)/spi_tb

.PHONY: top-tb
top-tb:
	tests/top/run.sh $(BUILD)/top_tb short

# ---------------------------------------------------------------- line coverage
.PHONY: coverage
coverage:
	tests/coverage/run.sh $(BUILD)/coverage short

# ---------------------------------------------------------------- gate-level smoke test (not in CI)
.PHONY: gate
gate: synth
	tests/gate/run.sh $(BUILD)/gate $(BUILD)/synth/splitter_top_netlist.v

# ---------------------------------------------------------------- synthesis
.PHONY: synth
synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	$(LOW) $(STAGE) $(BUILD)/synth/stamp rtl flow/synth.sh flow/synth.py --output $@ -- \
	    flow/synth.sh $(BUILD)

# ---------------------------------------------------------------- pack
.PHONY: pack
pack: synth
	$(STAGE) $(BUILD)/pack/stamp $(BUILD)/synth/$(TOP).json $(LPF) flow/pack.sh $(FLOORPLAN) \
	    flow/floorplan_check.py -- \
	    flow/pack.sh $(BUILD)

# ---------------------------------------------------------------- out-of-context units
.PHONY: ooc
ooc:
	flow/ooc_all.sh $(BUILD)/ooc

# ---------------------------------------------------------------- planted faults
.PHONY: faults
faults:
	$(LOW) python3 flow/faults.py run --build $(BUILD)/faults

# ---------------------------------------------------------------- full-size runs (not in CI)
.PHONY: full
full: synth
	flow/full.sh $(BUILD) "$(SEEDS)"

.PHONY: long
long:
	tests/top/run.sh $(BUILD)/long long

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- equivalence (not in CI)
# The packetizer of release 2.1 against that of release 2.0, both outputs.
.PHONY: equiv
equiv:
	flow/equiv.sh $(BUILD)/equiv/half0 packetizer rtl/tx/packetizer.sv 95c5a60 HALF=0
	flow/equiv.sh $(BUILD)/equiv/half1 packetizer rtl/tx/packetizer.sv 95c5a60 HALF=1
