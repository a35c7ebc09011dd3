# ---------------------------------------------------------------------------
# tb.mk
# Top-level testbench builds and runs
# ---------------------------------------------------------------------------

TB_DIR     := $(BUILD)/tb
TB_TOP     := wooler_tlb_tb
TB_THREADS ?= 4
TB_JSON     = python3 -c "import json, sys; d = json.load(open('design.json')); print(' '.join(eval(sys.argv[1])))"
TB_DESIGN  ?= $(shell $(TB_JSON) "d['files']")
TB_BENCH   ?= $(shell $(TB_JSON) "d['bench']['files']")
TB_MODELS  := $(wildcard sim/macros/*.sv) sim/cells/ICGx1_ASAP7_75t_R.sv
TB_FILES    = $(TB_DESIGN) $(TB_MODELS) $(TB_BENCH)
TB_PERIOD   = $(shell $(TB_JSON) "[str(d['clocks'][0]['period_ns'])]")
TB_BIN     := $(TB_DIR)/verilator/$(TB_TOP)

# Four-state simulator, called as: $(SIM_4STATE) -f FILES --top TOP +ARGS.
# The tool include sets it.
SIM_4STATE ?=

.PHONY: tb-build sim sim-verilator sim-4state xcheck mutant-proofs

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------

tb-build:
	mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator -o $(TB_TOP) $(TB_FILES)

sim-verilator: tb-build
	python3 tb/run_bench.py --log-dir $(TB_DIR)/logs/verilator --budget 40 -- $(TB_BIN)

# ---------------------------------------------------------------------------
# Four-state runs
# ---------------------------------------------------------------------------

$(TB_DIR)/files.f: FORCE
	mkdir -p $(TB_DIR)
	printf '%s\n' $(TB_FILES) > $@

sim-4state: $(TB_DIR)/files.f
	@test -n "$(SIM_4STATE)" || { echo "SIM_4STATE is not set: no four-state simulator"; exit 1; }
	python3 tb/run_bench.py --log-dir $(TB_DIR)/logs/4state -- \
	  $(SIM_4STATE) -f $(TB_DIR)/files.f --top $(TB_TOP)

# Both halves run, and either one failing fails the target
sim:
	@status=0; \
	$(MAKE) --no-print-directory sim-verilator || status=1; \
	$(MAKE) --no-print-directory sim-4state || status=1; \
	exit $$status

# No control output may be unknown once reset has acted
xcheck: $(TB_DIR)/files.f
	@test -n "$(SIM_4STATE)" || { echo "SIM_4STATE is not set: no four-state simulator"; exit 1; }
	mkdir -p $(TB_DIR)/logs
	$(SIM_4STATE) -f $(TB_DIR)/files.f --top $(TB_TOP) +test=xcheck +period_ns=$(TB_PERIOD) \
	  | tee $(TB_DIR)/logs/xcheck.log
	grep '^BENCH' $(TB_DIR)/logs/xcheck.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(TB_DIR)/logs/xcheck.log

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------

# Equivalence of the mutants that the bench leaves, outside ci (about 20 minutes)
mutant-proofs:
	python3 tb/proofs/run_proofs.py --out $(BUILD)/proofs

.PHONY: FORCE
FORCE:
