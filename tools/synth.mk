# ---------------------------------------------------------------------------
# synth.mk
# Synthesis with gatesyn and equivalence with eqcheck
# ---------------------------------------------------------------------------

SYNTH_LEVELS  := tlb_bank tlb_fill wooler_tlb
SYNTH_DIR     := $(BUILD)/synth
SYNTH_VTS     ?= LVT RVT
SYNTH_THREADS := 4

# ---------------------------------------------------------------------------
# Libraries, slow corner
# ---------------------------------------------------------------------------

SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACROS  := fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32

synth_vt_libs = $(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$1_SS_nldm_220122.lib.gz SIMPLE_$1_SS_nldm_211120.lib.gz \
  AO_$1_SS_nldm_211120.lib.gz OA_$1_SS_nldm_211120.lib.gz SEQ_$1_SS_nldm_220123.lib)

SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call synth_vt_libs,$(vt))) \
  $(if $(filter RVT,$(SYNTH_VTS)),,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib) \
  $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

# ---------------------------------------------------------------------------
# Sources of each level, from its design file
# ---------------------------------------------------------------------------

synth_design  = $(if $(filter wooler_tlb,$1),design.json,designs/$1.json)
synth_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call synth_design,$1))
synth_boxes   = $(if $(filter wooler_tlb,$1),tlb_bank tlb_fill)

.PHONY: synth eqcheck synth-force
synth: $(addprefix synth-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))
synth-force:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The stamp holds a hash of every input, and is rewritten only when one
# changes, so synthesis follows content rather than file dates
define synth_level
SYNTH_SOURCES_$1 := $$(call synth_sources,$1)

$(SYNTH_DIR)/$1/inputs.sha256: synth-force
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $$(SYNTH_SOURCES_$1) $$(wildcard rtl/*.sv)) constraints/$1_func.sdc tools/synth.tcl; \
	   gatesyn --version; echo "vts $(SYNTH_VTS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$1/netlist.v: $(SYNTH_DIR)/$1/inputs.sha256
	@echo "synthesis of $1"
	@SYNTH_VTS="$(SYNTH_VTS)" gatesyn tools/synth.tcl $1 $(SYNTH_DIR)/$1 \
	  $$(SYNTH_SOURCES_$1) > $(SYNTH_DIR)/$1/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/$1/synth.log; rm -f $$@; exit 1; }

# Cell count, the estimate's slack and its latest path
.PHONY: synth-$1
synth-$1: $(SYNTH_DIR)/$1/netlist.v
	@grep -h "^Note: \[FLOW-040\]" $(SYNTH_DIR)/$1/synth.log | sed 's/^Note: \[FLOW-040\] /$1: /'
	@grep -h -m 1 "^Path" $(SYNTH_DIR)/$1/timing.txt | sed 's/^/$1: /'
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder and its inputs lie one folder below. Scan
# outputs are taken off both designs and scan_en is held at 0.
EQCHECK_WALL ?= 3600

define eqcheck_level
EQCHECK_NETLIST_$1 ?= $(SYNTH_DIR)/$1/netlist.v

.PHONY: eqcheck-$1
eqcheck-$1: $$(if $$(filter $(SYNTH_DIR)/$1/netlist.v,$$(EQCHECK_NETLIST_$1)),synth-$1)
	@rm -rf $(SYNTH_DIR)/$1/eqcheck
	@mkdir -p $(SYNTH_DIR)/$1/eqcheck/in
	@echo "equivalence of $1 against its RTL"
	@gatesyn ref --top $1 $$(addprefix --lib ,$$(SYNTH_LIBS)) \
	  $$(addprefix --blackbox ,$$(call synth_boxes,$1)) --remove-port scan_out -y rtl \
	  --findings $(SYNTH_DIR)/$1/eqcheck/in/ref.findings \
	  -o $(SYNTH_DIR)/$1/eqcheck/in/ref.v $$(SYNTH_SOURCES_$1) 2> $(SYNTH_DIR)/$1/eqcheck/ref.log
	@python3 tools/eqcheck/strip_ports.py --top $1 --port scan_out \
	  $$(EQCHECK_NETLIST_$1) $(SYNTH_DIR)/$1/eqcheck/in/net.v
	@cp -r $(SYNTH_DIR)/$1/stages $(SYNTH_DIR)/$1/eqcheck/in/stages
	@python3 tools/eqcheck/make_job.py --top $1 --golden in/ref.v --candidate in/net.v \
	  $$(if $$(call synth_boxes,$1),--boxes in/ref.v.boxes) \
	  $$(addprefix --lib ,$$(SYNTH_LIBS)) $$(addprefix --clock ,clk $$(if $$(call synth_boxes,$1),hclk)) \
	  --constant scan_en=0 --findings $(SYNTH_DIR)/$1/eqcheck/in/ref.findings --hints in/stages --threads $(SYNTH_THREADS) --wall $(EQCHECK_WALL) \
	  -o $(SYNTH_DIR)/$1/eqcheck/job.yaml
	@cd $$$$(realpath $(SYNTH_DIR)/$1/eqcheck) || exit 5; start=$$$$(date +%s); \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	  echo "eqcheck of $1: exit $$$$status in $$$$(( $$$$(date +%s) - start )) s" | tee time.txt; \
	  grep -h "Verdict" run.log | tail -n 1; \
	  exit $$$$status
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_level,$(level))))

# ---------------------------------------------------------------------------
# Names the rest of the build uses
# ---------------------------------------------------------------------------

.PHONY: equiv equiv-gpl-tlb_bank
equiv: eqcheck

$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: eqcheck-%

# The bank's netlist after global placement, with its scan chains
equiv-gpl-tlb_bank: gpl-netlist-tlb_bank
	$(MAKE) eqcheck-tlb_bank EQCHECK_NETLIST_tlb_bank=$(GPL_NETLIST_tlb_bank)
