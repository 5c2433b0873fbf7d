# Synthesis, layout and equivalence tools

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# The router, for the flow's stage scripts
PNR := laypnr -no_init -no_splash -exit

# The four-state simulator, for the testbench's own runs
SIM_4STATE := poppy sim --top macroom_ecf_tb --timescale 1ns/1ps --threads 4
export SIM_4STATE

# Slow corner views for synthesis and the proof, macros last
KIT_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
export STDCELL_SLOW_LIB SRAM_SLOW_LIBS TECH_LEF STDCELL_LEF SRAM_LEFS

# Synthesis with gatesyn. An SDC line that fails is only a warning there
# (SDC-002), so the log is searched for it to stop on a constraint that
# matches nothing.
define SYNTHESIZE
@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files"
@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in $(DESIGN)"; exit 1; }
rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/netlist.v
gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) \
  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
@if grep 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint failed"; exit 1; fi
@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/results.txt
endef

# Equivalence of the placed netlist with the RTL, by eqcheck in three proofs:
# the RTL against the synthesized netlist, guided by the synthesis stages;
# that netlist from a reset against the placed one with every register copy
# folded into its source; and the placed netlist as golden against the folded
# one under mode replace, with hints that pair each copy with its source. The
# copies have no reset, so the last proof holds where a copy powers up like its
# source, and a copy differs from its source only until the first load, since
# both take the same D net and enable. The scan outputs leave every design,
# since the RTL ties them to 0 and the layout stitches the chains, and the
# scan controls are held at their functional values. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
define PROVE_EQUIVALENCE
@echo "equivalence: $(CI_PLACED_DEF) against the RTL"
rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*.yaml $(EQUIV_DIR)/*.log
mkdir -p $(EQUIV_DIR)/in
PLACED_DEF=$(CI_PLACED_DEF) PLACED_NETLIST=$(EQUIV_DIR)/placed.v \
  laypnr -no_init -no_splash -exit tools/def_netlist.tcl > $(EQUIV_DIR)/netlist.txt 2>&1 \
  || { tail -n 20 $(EQUIV_DIR)/netlist.txt; exit 1; }
python3 tools/drop_ports.py $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/placed.v $(TOP) scan_out
rm -rf $(EQUIV_DIR)/copies
python3 tools/fold_copies.py $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/single.v $(EQUIV_DIR)/copies
python3 tools/drop_ports.py $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/in/synth.v $(TOP) scan_out
gatesyn ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
  > $(EQUIV_DIR)/ref.txt 2>&1 || { cat $(EQUIV_DIR)/ref.txt; exit 1; }
@grep -E '^(x|undriven|full_case|parallel_case|latch) ' $(EQUIV_DIR)/findings.txt || true
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equivalence_rtl.yaml > $(EQUIV_DIR)/rtl.yaml
sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equivalence_layout.yaml > $(EQUIV_DIR)/layout.yaml
sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equivalence_copies.yaml > $(EQUIV_DIR)/copies.yaml
@echo "equivalence: RTL against the synthesized netlist"
(cd -P $(EQUIV_DIR) && eqcheck --config rtl.yaml > rtl_run.txt 2>&1); status=$$?; \
  grep 'Verdict' $(EQUIV_DIR)/rtl_run.txt; exit $$status
@echo "equivalence: synthesized netlist against the placed netlist with its copies folded"
(cd -P $(EQUIV_DIR) && eqcheck --config layout.yaml > layout_run.txt 2>&1); status=$$?; \
  grep 'Verdict' $(EQUIV_DIR)/layout_run.txt; exit $$status
@echo "equivalence: placed netlist against the folded one, copies paired with their sources"
(cd -P $(EQUIV_DIR) && eqcheck --config copies.yaml > copies_run.txt 2>&1); status=$$?; \
  grep 'Verdict' $(EQUIV_DIR)/copies_run.txt; grep -o '"hints":"[^"]*"' $(EQUIV_DIR)/copies_report.json; exit $$status
endef

# Liberty files as a list for the job files
comma := ,
space := $(empty) $(empty)
LIBERTY_LIST = $(subst $(space),$(comma) ,$(patsubst %,'%',$(KIT_LIBS)))

# The four-state simulator for the reset check, which has a testbench of its
# own and runs netlists with the kit's cell models untimed
SIM_RESET_4STATE := poppy sim --top reset_4state_tb --timescale 1ns/1ps --threads 4 -nospecify
