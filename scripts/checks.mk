include tools/sim.mk

# PROJECT CHECKS
# Each *-bad target runs its check on a broken input from tests/cases/ and passes only when the check
# fails there on the broken item.
CHECKS_DIR = build/checks
CHECK_THREADS = 4

# The cell check reads this database, and the simulations a netlist written from it. The clock tree
# check needs a database with the tree built.
CHECK_DB ?= $(FLOW_DIR)/8_place.odb
CLOCK_DB ?= $(FLOW_DIR)/10_cts.odb
CLOCK_SPEF ?=
SKEW_SCHEDULE ?= flow/skew_schedule.tsv
HOLD_PREFIX ?= hold
CHECK_DB_NETLIST = $(CHECKS_DIR)/netlist/$(notdir $(basename $(CHECK_DB))).v
CHECK_NETLIST ?= $(CHECK_DB_NETLIST)
RESET_NETLIST ?= $(CHECK_NETLIST)
SCAN_NETLIST ?= $(CHECK_NETLIST)
LATENCY_LOGS ?= build/signoff/bench/bench

# KIT MODELS
# The RTL instantiates three kit cells. Netlists take every cell in all three threshold flavours, from
# a run-time copy of the kit's models renamed for each flavour.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
KIT_SRAM_MODEL = $(KIT_VERILOG)/fakeram_256x64.v
KIT_RTL_CELLS = $(addprefix $(KIT_VERILOG)/stdcell/, \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
KIT_CELL_FILES = $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v)) $(KIT_VERILOG)/stdcell/empty.v
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECK_CELLS): $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	for flavour in R L SL; do \
		for file in $(KIT_CELL_FILES); do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; done; \
	done > $@

$(CHECK_DB_NETLIST): $(CHECK_DB) scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) scripts/check_write_netlist.tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; rm -f $@; exit 1; }

# $(1) is the folder, $(2) the netlist. The harness takes its link count from the netlist's ports.
define netlist_links
	@mkdir -p $(1)
	sed -n -e 's/^ *output \[\([0-9]*\):0\] phy_tx_valid;$$/`define CHECK_LINKS (\1 + 1)/p' $(2) > $(1)/check_links.vh
	@grep -q CHECK_LINKS $(1)/check_links.vh || { echo "FAIL: no phy_tx_valid bus in $(2)"; exit 1; }
endef

define rtl_links
	@mkdir -p $(1)
	printf '`include "llr_config.vh"\n`define CHECK_LINKS `LLR_LINKS\n' > $(1)/check_links.vh
endef

.PHONY: checks checks-bad check-reset check-reset-netlist check-reset-bad check-scan check-scan-bad \
	check-clock-tree check-clock-tree-bad check-cells check-cells-bad check-latency check-latency-bad

CHECKS = check-reset check-reset-netlist check-scan check-clock-tree check-cells check-latency
checks: $(CHECKS)
checks-bad: check-reset-bad check-scan-bad check-clock-tree-bad check-cells-bad check-latency-bad

# RESET
# Both resets held with the clocks running and the inputs idle, then no control output may be X or Z.
check-reset:
	$(call rtl_links,$(CHECKS_DIR)/reset_rtl)
	scripts/check_reset.sh $(CHECKS_DIR)/reset_rtl/sim.log \
		$(call SIM_FOURSTATE,check_reset_harness,$(CHECKS_DIR)/reset_rtl rtl) \
		$(RTL_FILES) $(KIT_SRAM_MODEL) $(KIT_RTL_CELLS) scripts/check_reset_harness.sv

check-reset-netlist: $(RESET_NETLIST) $(CHECK_CELLS)
	$(call netlist_links,$(CHECKS_DIR)/reset_netlist,$(RESET_NETLIST))
	scripts/check_reset.sh $(CHECKS_DIR)/reset_netlist/sim.log \
		$(call SIM_FOURSTATE,check_reset_harness,$(CHECKS_DIR)/reset_netlist) \
		$(RESET_NETLIST) $(CHECK_CELLS) $(KIT_SRAM_MODEL) scripts/check_reset_harness.sv

# The RTL with the bar_cycle counter's reset taken out must fail on bar_cycle.
RESET_BAD_PATCH = tests/cases/reset_removed/barrier_cycle.patch

check-reset-bad:
	rm -rf $(CHECKS_DIR)/reset_bad
	mkdir -p $(CHECKS_DIR)/reset_bad
	cp -r rtl $(CHECKS_DIR)/reset_bad/rtl
	patch -s -d $(CHECKS_DIR)/reset_bad -p1 < $(RESET_BAD_PATCH)
	$(call rtl_links,$(CHECKS_DIR)/reset_bad)
	scripts/check_reset.sh $(CHECKS_DIR)/reset_bad/sim.log \
		$(call SIM_FOURSTATE,check_reset_harness,$(CHECKS_DIR)/reset_bad $(CHECKS_DIR)/reset_bad/rtl) \
		$(addprefix $(CHECKS_DIR)/reset_bad/,$(RTL_FILES)) $(KIT_SRAM_MODEL) $(KIT_RTL_CELLS) \
		scripts/check_reset_harness.sv | tee $(CHECKS_DIR)/reset_bad/verdict.txt; test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL reset: unknown after reset: .*bar_cycle" $(CHECKS_DIR)/reset_bad/verdict.txt
	@echo "the reset check failed on bar_cycle without its reset"

# SCAN SHIFT
# Every chain shifts a pseudo-random stream from scan_in to scan_out in exactly its traced length.
# $(1) is the folder, $(2) the netlist.
define scan_run
	@mkdir -p $(1)
	python3 scripts/check_scan.py --netlist $(2) --log $(1)/sim.log --chains $(1)/chains.txt \
		--links $(1)/check_links.vh -- $(call SIM_FOURSTATE,check_scan_harness,$(1)) \
		$(2) $(CHECK_CELLS) $(KIT_SRAM_MODEL) scripts/check_scan_harness.sv
endef

check-scan: $(SCAN_NETLIST) $(CHECK_CELLS)
	$(call scan_run,$(CHECKS_DIR)/scan,$(SCAN_NETLIST))

# A copy of the netlist with one SI pin tied low must fail on that chain.
check-scan-bad: $(SCAN_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_broken/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/broken.v
	$(call scan_run,$(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/broken.v) \
		| tee $(CHECKS_DIR)/scan_bad/verdict.txt; test $${PIPESTATUS[0]} -ne 0
	grep -q "^chain [0-9]* not traced: no arrival seen, FAIL" $(CHECKS_DIR)/scan_bad/verdict.txt
	@echo "the scan check failed on the cut chain"

# DATABASE TARGETS
# $(1) is the script, $(2) its log, $(3) the settings it reads. Only a run that ends with "0 failed"
# passes.
define database_check
	( export $(3) THREADS=$(CHECK_THREADS); $(PNR) $(1) > $(2) 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|GOAL|FIGURE|offset|[0-9]+ failed)" $(2) || tail -20 $(2); \
		test $$status -eq 0 && grep -qx "0 failed" $(2) )
endef

# $(1) is the folder, $(2) the list of items that must fail.
define expect_failures
	@while read item; do \
		grep -q "^FAIL $$item " $(1)/check.log || { echo "the check passed $$item on the broken input"; exit 1; }; \
	done < $(2)
	@echo "the check failed on every broken item"
endef

# Clock insertion delay and skew, and the scheduled offsets, at the slow corner with propagated clocks.
check-clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(call database_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree/check.log, \
		CHECK_DB=$(CLOCK_DB) CHECK_SCHEDULE=$(SKEW_SCHEDULE) CHECK_SPEF=$(CLOCK_SPEF))

# A sink behind eight more buffers, an offset over the limit and a schedule line that matches nothing.
check-clock-tree-bad: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)/clock_tree_bad
	BREAK_IN=$(CLOCK_DB) BREAK_OUT=$(CHECKS_DIR)/clock_tree_bad/broken.odb \
		$(PNR) tests/cases/clock_bad/break.tcl > $(CHECKS_DIR)/clock_tree_bad/break.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/clock_tree_bad/break.log; exit 1; }
	! $(call database_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree_bad/check.log, \
		CHECK_DB=$(CHECKS_DIR)/clock_tree_bad/broken.odb CHECK_SCHEDULE=tests/cases/clock_bad/schedule.tsv CHECK_SPEF=)
	$(call expect_failures,$(CHECKS_DIR)/clock_tree_bad,tests/cases/clock_bad/expected.txt)

# Hold buffer area and SLVT share.
check-cells: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/cells_check
	$(call database_check,scripts/check_cells.tcl,$(CHECKS_DIR)/cells_check/check.log, \
		CHECK_DB=$(CHECK_DB) CHECK_HOLD_PREFIX=$(HOLD_PREFIX))

# Every cell swapped to SLVT and delay cells named as hold repair names them, at a tenth of the area.
check-cells-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/cells_bad
	BREAK_IN=$(CHECK_DB) BREAK_OUT=$(CHECKS_DIR)/cells_bad/broken.odb \
		$(PNR) tests/cases/cells_bad/break.tcl > $(CHECKS_DIR)/cells_bad/break.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/cells_bad/break.log; exit 1; }
	! $(call database_check,scripts/check_cells.tcl,$(CHECKS_DIR)/cells_bad/check.log, \
		CHECK_DB=$(CHECKS_DIR)/cells_bad/broken.odb CHECK_HOLD_PREFIX=$(HOLD_PREFIX))
	$(call expect_failures,$(CHECKS_DIR)/cells_bad,tests/cases/cells_bad/expected.txt)

# LATENCIES
# NAK to replay and last acknowledgment to release, from the figures that the bench prints.
check-latency:
	python3 scripts/check_latency.py $(LATENCY_LOGS)

check-latency-bad:
	@mkdir -p $(CHECKS_DIR)/latency_bad
	python3 scripts/check_latency.py tests/cases/latency_slow | tee $(CHECKS_DIR)/latency_bad/check.log; \
		test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL nak_to_replay_cycles" $(CHECKS_DIR)/latency_bad/check.log
	grep -q "^FAIL ack_to_release_cycles" $(CHECKS_DIR)/latency_bad/check.log
	@echo "the latency check failed on both figures"

# HOLD BUFFER CLASSES
# A report with no limit: hold buffers of ODB by the path they delay. A buffer without a driver or a
# sink fails it. The database is not a prerequisite, so that naming a stage never rebuilds it.
ODB ?= $(FLOW_DIR)/final.odb
HOLD_DB ?= $(ODB)

.PHONY: hold-classes
hold-classes:
	@test -f $(HOLD_DB) || { echo "FAIL hold-classes: no database $(HOLD_DB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/hold_classes
	( export HOLD_DB=$(HOLD_DB) HOLD_PREFIX=$(HOLD_PREFIX) HOLD_TABLE=$(CHECKS_DIR)/hold_classes/$(notdir $(basename $(HOLD_DB))).tsv \
		THREADS=$(CHECK_THREADS); \
		$(PNR) scripts/hold_classes.tcl > $(CHECKS_DIR)/hold_classes/$(notdir $(basename $(HOLD_DB))).log 2>&1; \
		status=$$?; sed -n '/^hold buffers of/,$$p' $(CHECKS_DIR)/hold_classes/$(notdir $(basename $(HOLD_DB))).log; \
		test $$status -eq 0 || { tail -5 $(CHECKS_DIR)/hold_classes/$(notdir $(basename $(HOLD_DB))).log; exit 1; } )

# SRAM OFFSETS
# A report with no limit: for each SRAM, its clock offset from its own registers, the hold buffers on
# its inputs and the worst slack of the paths that the offset serves and moves, at SS and FF, one corner
# a session. The clock-tree check judges the offsets.
OFFSETS_DB ?= $(FLOW_DIR)/final.odb
OFFSETS_SPEF ?= $(FLOW_DIR)/final.spef

.PHONY: sram-offsets
sram-offsets:
	@test -f $(OFFSETS_DB) || { echo "FAIL sram-offsets: no database $(OFFSETS_DB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/sram_offsets
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_DB=$(OFFSETS_DB) REPORT_SPEF=$(OFFSETS_SPEF) THREADS=$(CHECK_THREADS) \
			$(PNR) scripts/report_sram_offsets.tcl > $(CHECKS_DIR)/sram_offsets/$$corner.log 2>&1 \
			|| { tail -5 $(CHECKS_DIR)/sram_offsets/$$corner.log; exit 1; }; \
		grep -v '^\[INFO\|^read \|^wrote ' $(CHECKS_DIR)/sram_offsets/$$corner.log; \
	done

# PORT REGISTERS
# A report with no limit: for each interface, the registers on its port paths, their clock latency
# against the mean, the hold and setup slack of their port paths and the worst hold slack of the paths
# that they launch, one corner a session. PORTS_UNBUFFERED=1 takes the hold buffers out first, so that
# each slack is the delay that the path needs without them.
PORTS_DB ?= $(FLOW_DIR)/final.odb
PORTS_SPEF ?= $(FLOW_DIR)/final.spef
PORTS_UNBUFFERED ?= 0
PORTS_DIR ?= $(CHECKS_DIR)/port_registers/$(notdir $(basename $(PORTS_DB)))

.PHONY: port-registers
port-registers:
	@test -f $(PORTS_DB) || { echo "FAIL port-registers: no database $(PORTS_DB)"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_DB=$(PORTS_DB) REPORT_SPEF=$(PORTS_SPEF) REPORT_UNBUFFERED=$(PORTS_UNBUFFERED) \
			REPORT_TABLE=$(PORTS_DIR)/$$corner.tsv THREADS=$(CHECK_THREADS) \
			$(PNR) scripts/port_registers.tcl > $(PORTS_DIR)/$$corner.log 2>&1 \
			|| { tail -5 $(PORTS_DIR)/$$corner.log; exit 1; }; \
		grep -v '^\[INFO\|^\[WARNING\|^read \|^wrote \|^FIGURE\|^generated' $(PORTS_DIR)/$$corner.log; \
	done

# ESTIMATES AGAINST EXTRACTION
# A report with no limit: a routed database's global-route estimate (or with COMPARE_ESTIMATE=placement,
# its placement estimate) against its extracted SPEF, net by net and by layer, with the clock arrivals and the worst hold endpoints on both.
COMPARE_DB ?= $(FLOW_DIR)/12_route.odb
COMPARE_SPEF ?= $(FLOW_DIR)/12_route.spef
COMPARE_DIR ?= $(CHECKS_DIR)/parasitics_compare
COMPARE_ESTIMATE ?= global_routing

.PHONY: parasitics-compare
parasitics-compare:
	@mkdir -p $(COMPARE_DIR)
	COMPARE_DB=$(COMPARE_DB) COMPARE_SPEF=$(COMPARE_SPEF) COMPARE_DIR=$(COMPARE_DIR) \
		COMPARE_ESTIMATE=$(COMPARE_ESTIMATE) THREADS=$(CHECK_THREADS) \
		$(PNR) scripts/parasitics_compare.tcl > $(COMPARE_DIR)/compare.log 2>&1 \
		|| { tail -5 $(COMPARE_DIR)/compare.log; exit 1; }
	grep -v '^\[INFO\|^\[WARNING\|^read \|^wrote \|^generated' $(COMPARE_DIR)/compare.log | tail -60
