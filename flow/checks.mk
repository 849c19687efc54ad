# Own sign-off checks and make signoff

# This fragment uses the levels' names and folders from the Makefile, so it
# is included after them.
CHECKS_DIR := build/checks
CHECKS_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads 1
TILE_FINAL_DB := $(TILE_DIR)/6_final.odb
TILE_FINAL_NETLIST := $(TILE_DIR)/6_final.v

# ---------------------------------------------------------------------------
# Scan shift through every chain of the top
# ---------------------------------------------------------------------------

# The tile's final netlist is linked in for every tile instance, so chains
# 0 to 47 are shifted through the tiles, and the SRAMs come in as the
# project's models. Each chain is compared with the stitching report of its
# level.
TOP_SCAN_NETLIST ?= $(TOP_DIR)/6_final.v
TOP_SCAN_REPORT ?= $(TOP_DIR)/4_2_scan_chains.rpt
TILE_SCAN_REPORT := $(TILE_DIR)/4_2_scan_chains.rpt
SRAM_MODELS := $(foreach macro,$(SRAM_MASTERS),macros/$(macro).v)
TOP_SCAN_ARGUMENTS = --top $(TOP) --clocks "clk ring_clk" $(foreach model,$(SRAM_MODELS),--model $(model)) \
  --chains $(TOP_SCAN_REPORT) --chains $(TILE)=$(TILE_SCAN_REPORT)

.PHONY: top-scan-sim top-scan-sim-fails
top-scan-sim: $(TOP_SCAN_NETLIST) $(TILE_FINAL_NETLIST)
	python3 scripts/scan_shift_sim.py $(TOP_SCAN_NETLIST) $(TILE_FINAL_NETLIST) $(TOP_SCAN_ARGUMENTS) \
	  --work $(CHECKS_DIR)/scan_shift

# Cut one scan link in a copy of a database and write its netlist
# SCAN_CUT_PORT names the chain's scan_out port and SCAN_CUT_DEPTH the flop,
# counted from the chain's end, whose scan input is cut. With
# SCAN_CUT_BYPASS set, that input is joined to the flop ahead instead, which
# drops one flop from the chain. Physical cells stay out of the netlist.
define SCAN_CUT_TCL
read_db $$::env(SCAN_CUT_DB)
set block [ord::get_db_block]
set net [[$$block findBTerm $$::env(SCAN_CUT_PORT)] getNet]
set depth 0
while {$$depth < $$::env(SCAN_CUT_DEPTH)} {
  set inst NULL
  foreach iterm [$$net getITerms] {
    if {[$$iterm isOutputSignal]} {
      set inst [$$iterm getInst]
    }
  }
  set pin [$$inst findITerm SI]
  if {$$pin eq "NULL"} {
    set pin [$$inst findITerm A]
  } else {
    incr depth
  }
  set net [$$pin getNet]
}
if {[info exists ::env(SCAN_CUT_BYPASS)]} {
  while 1 {
    foreach iterm [$$net getITerms] {
      if {[$$iterm isOutputSignal]} {
        set ahead [$$iterm getInst]
      }
    }
    if {[$$ahead findITerm SI] ne "NULL"} {
      break
    }
    set net [[$$ahead findITerm A] getNet]
  }
  $$pin disconnect
  $$pin connect [[$$ahead findITerm SI] getNet]
  puts "cut: [$$ahead getName] bypassed on the chain of $$::env(SCAN_CUT_PORT)"
} else {
  $$pin disconnect
  puts "cut: scan input of [$$inst getName] opened on the chain of $$::env(SCAN_CUT_PORT)"
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $$::env(SCAN_CUT_NETLIST)
endef
export SCAN_CUT_TCL

# Show the check failing on a top with chain 55 opened 100 flops from its
# end, and a tile with one flop of its chain 2 bypassed, which shortens
# chains 2, 8, .. 44 of the top by one flop.
TOP_SCAN_CUT_DB ?= $(TOP_DIR)/6_final.odb
top-scan-sim-fails: $(TOP_SCAN_CUT_DB) $(TILE_FINAL_DB)
	@mkdir -p $(CHECKS_DIR)/scan_cut
	printf '%s\n' "$$SCAN_CUT_TCL" > $(CHECKS_DIR)/scan_cut/cut.tcl
	SCAN_CUT_DB=$(TOP_SCAN_CUT_DB) SCAN_CUT_PORT='scan_out[55]' SCAN_CUT_DEPTH=100 \
	  SCAN_CUT_NETLIST=$(CHECKS_DIR)/scan_cut/$(TOP)_cut.v $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_cut/cut.tcl
	SCAN_CUT_DB=$(TILE_FINAL_DB) SCAN_CUT_PORT='scan_out[2]' SCAN_CUT_DEPTH=50 SCAN_CUT_BYPASS=1 \
	  SCAN_CUT_NETLIST=$(CHECKS_DIR)/scan_cut/$(TILE)_cut.v $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_cut/cut.tcl
	@echo "make: shifting through the cut netlists, which must fail"
	python3 scripts/scan_shift_sim.py $(CHECKS_DIR)/scan_cut/$(TOP)_cut.v $(CHECKS_DIR)/scan_cut/$(TILE)_cut.v \
	  $(TOP_SCAN_ARGUMENTS) --work $(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut/scan_shift.log 2>&1; \
	  status=$$?; grep -v "^scan_shift: chain [0-9]*: [0-9]* flops, .*pattern at" $(CHECKS_DIR)/scan_cut/scan_shift.log; \
	  test $$status -eq 1
	grep -q "chain 55: the chain of scan_out\[55\] is open at " $(CHECKS_DIR)/scan_cut/scan_shift.log
	grep -q "chain 55: not traced, and scan_out\[55\] shows no pattern" $(CHECKS_DIR)/scan_cut/scan_shift.log
	grep -q "chain 44: chain 2 of u_tile7 has 833 flops in the netlist, 834 in its report" $(CHECKS_DIR)/scan_cut/scan_shift.log
	@echo "make: the scan shift check failed on both cut links"

# ---------------------------------------------------------------------------
# Tile utilization and channels
# ---------------------------------------------------------------------------

TOP_CHANNEL_DB ?= $(TOP_DIR)/6_final.odb

.PHONY: top-check-channels top-check-channels-fails
top-check-channels: $(TOP_CHANNEL_DB) $(TILE_FINAL_DB)
	CHANNEL_TOP_DB=$(TOP_CHANNEL_DB) CHANNEL_TILE_DB=$(TILE_FINAL_DB) \
	  $(CHECKS_OPENROAD) scripts/check_channels.tcl

# Show the check failing on two bad inputs: a 5 um channel limit, and a
# copy of the top with u_tile1 moved 3 um south, which widens the channel
# below u_tile0 to 11 um.
top-check-channels-fails: $(TOP_CHANNEL_DB) $(TILE_FINAL_DB)
	@mkdir -p $(CHECKS_DIR)/channels
	@echo "make: checking with a 5 um channel limit, which must fail"
	CHANNEL_TOP_DB=$(TOP_CHANNEL_DB) CHANNEL_TILE_DB=$(TILE_FINAL_DB) CHANNEL_MAX_UM=5 \
	  $(CHECKS_OPENROAD) scripts/check_channels.tcl > $(CHECKS_DIR)/channels/tight.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/channels/tight.log; test $$status -eq 1
	grep -q "channels: FAIL channel u_tile0-u_tile1: 8.022 um, limit 5.0 um" $(CHECKS_DIR)/channels/tight.log
	@echo "make: checking with u_tile1 moved 3 um south, which must fail"
	printf '%s\n' 'read_db $(TOP_CHANNEL_DB)' \
	  'set tile [[ord::get_db_block] findInst u_tile1]' \
	  '$$tile setPlacementStatus PLACED' 'lassign [$$tile getLocation] x y' \
	  '$$tile setLocation $$x [expr {$$y - [ord::microns_to_dbu 3.0]}]' \
	  'write_db $(CHECKS_DIR)/channels/moved_tile.odb' > $(CHECKS_DIR)/channels/move_tile.tcl
	$(CHECKS_OPENROAD) $(CHECKS_DIR)/channels/move_tile.tcl > /dev/null
	CHANNEL_TOP_DB=$(CHECKS_DIR)/channels/moved_tile.odb CHANNEL_TILE_DB=$(TILE_FINAL_DB) \
	  $(CHECKS_OPENROAD) scripts/check_channels.tcl > $(CHECKS_DIR)/channels/moved.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/channels/moved.log; test $$status -eq 1
	grep -q "channels: FAIL channel u_tile0-u_tile1: 11.022 um, limit 10.0 um" $(CHECKS_DIR)/channels/moved.log
	@echo "make: the channel check failed on both bad inputs"

# ---------------------------------------------------------------------------
# SLVT share of the top
# ---------------------------------------------------------------------------

TOP_SLVT_DB ?= $(TOP_DIR)/6_final.odb

.PHONY: top-slvt top-slvt-fails
top-slvt: $(TOP_SLVT_DB)
	SLVT_INPUT=$< $(CHECKS_OPENROAD) scripts/slvt_share.tcl

# Show the check failing on a copy of the top in which every third LVT
# cell is swapped for its SLVT twin, about 30% of the cells.
top-slvt-fails: $(TOP_SLVT_DB)
	@mkdir -p $(CHECKS_DIR)/slvt
	printf '%s\n' 'read_db $<' 'set db [ord::get_db]' 'set index 0' 'set swapped 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getType] ne "CORE"} continue' \
	  '  if {![regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} continue' \
	  '  if {[incr index] % 3} continue' \
	  '  set master [$$db findMaster $$twin]' \
	  '  if {$$master ne "NULL" && [$$inst swapMaster $$master]} { incr swapped }' \
	  '}' \
	  'puts "swap: $$swapped cells swapped to SLVT"' \
	  'write_db $(CHECKS_DIR)/slvt/swapped.odb' > $(CHECKS_DIR)/slvt/swap.tcl
	$(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt/swap.tcl | grep "^swap:"
	SLVT_INPUT=$(CHECKS_DIR)/slvt/swapped.odb $(CHECKS_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt/swapped.log 2>&1; status=$$?; cat $(CHECKS_DIR)/slvt/swapped.log; test $$status -eq 1
	grep -q "slvt: SLVT is .* of the cells, over the limit of 25%" $(CHECKS_DIR)/slvt/swapped.log
	@echo "make: the SLVT check failed on the swapped copy"

# ---------------------------------------------------------------------------
# make signoff
# ---------------------------------------------------------------------------

# Every level is built to GDS and its hand-off views, then signed off, then
# the project's own checks run (scripts/signoff_steps.sh). Steps that do not
# need each other run side by side: the tile's sign-off beside the top's
# build, the checks that read only the layouts beside the top's sign-off.
# Every step runs even after one fails, each with its own log, and the
# summary ends in a failure if any step did not pass. A sign-off run passes
# only with SIGNOFF PASS; SIGNOFF OPEN is shown as open and fails the
# summary too.
#
# The steps call make through SIGNOFF_MAKE, not $(MAKE) itself, because make
# runs any recipe that names $(MAKE) even under make -n, and a dry run would
# then start both sign-off runs.
SIGNOFF_DIR := $(CHECKS_DIR)/signoff
SIGNOFF_MAKE = $(MAKE) --no-print-directory
TILE_SIGNOFF_RUN := signoff run signoff/$(TILE).toml --out build/signoff/$(TILE) -j 6
# The top's sign-off takes 12 cores: its DRC windows (244 of them, one core
# each) set its length, about an hour at 6 cores in run signoff_04, and the
# project's own checks beside it use one core at a time.
TOP_SIGNOFF_RUN := signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j 12

.PHONY: signoff
signoff:
	scripts/signoff_steps.sh $(SIGNOFF_DIR) "$(SIGNOFF_MAKE)" "$(TILE_SIGNOFF_RUN)" "$(TOP_SIGNOFF_RUN)"
