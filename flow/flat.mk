# ============================================================================
# flat.mk : flat timing of the top with its four lanes
# ============================================================================

.PHONY: flat-timing flat-timing-fault

FLAT_WORK   = $(CURDIR)/build/flat
FLAT_SCRIPT = $(CURDIR)/flow/flat_timing.tcl

TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v

# The kit has one set of extraction rules, so one SPEF a level serves
# every corner.
TOP_SPEF_slow     ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_fast     ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_typical  ?= $(TOP_RESULTS)/6_final.spef
LANE_SPEF_slow    ?= $(LANE_RESULTS)/6_final.spef
LANE_SPEF_fast    ?= $(LANE_RESULTS)/6_final.spef
LANE_SPEF_typical ?= $(LANE_RESULTS)/6_final.spef

FLAT_CORNERS ?= slow fast typical
FLAT_MODES    = func shift

# FLAT_PARASITICS=none and FLAT_CLOCKS=ideal serve development runs only,
# on databases that have no extraction or no clock tree yet.
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS     ?= propagated

# ============================================================================
# Libraries
# ============================================================================

# The platform's lists for the Vt flavors in use, read from the top's
# configuration. The SRAMs have a typical view only, which the SDC derates.
FLAT_LIB_LIST_slow    = WC_NLDM_LIB_FILES
FLAT_LIB_LIST_fast    = BC_NLDM_LIB_FILES
FLAT_LIB_LIST_typical = TC_NLDM_LIB_FILES

FLAT_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                    fakeram7_256x32.lib fakeram_256x128.lib fakeram7_2048x39.lib)

# ============================================================================
# One session
# ============================================================================

# $(call flat_run,CORNER,MODE,FOLDER,SETTINGS) runs one corner and mode
# into FOLDER, with SETTINGS as extra variables on the command line.
define flat_run
libs=$$($(TOP_ORFS) print-$(FLAT_LIB_LIST_$(1)) | sed -n 's/^$(FLAT_LIB_LIST_$(1)): //p'); \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$$libs" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
FLAT_TOP_SPEF=$(TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(LANE_SPEF_$(1)) \
FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
FLAT_SDC=$(TOP_FLOW)/$(2).sdc FLAT_REPORT=$(3)/$(1)_$(2).rpt FLAT_TABLE=$(3)/$(1)_$(2).table \
FLAT_MEET=$(3)/$(1)_$(2).meet FLAT_PORTS=$(3)/$(1)_$(2).ports \
$(4) sta -no_init -no_splash -exit $(FLAT_SCRIPT) > $(3)/$(1)_$(2).log 2>&1
endef

# ============================================================================
# Every corner and mode
# ============================================================================

FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

FLAT_PARASITICS_NOTE = $(FLAT_PARASITICS)$(if $(filter none,$(FLAT_PARASITICS)), (development run))
FLAT_CLOCKS_NOTE     = $(FLAT_CLOCKS)$(if $(filter ideal,$(FLAT_CLOCKS)), (development run))

# Every session runs even after a failure, so that the summary shows all
# of them, and the target fails at the end. The summary lists the rows by
# instance, then the runs that gave no table, then the clock arrival figures
# of each lane, then the failures.
# The sessions are single-threaded and run FLAT_JOBS at a time, each
# with its own log.
FLAT_JOBS = 3

.PHONY: $(FLAT_RUNS:%=flat-run-%)
$(FLAT_RUNS:%=flat-run-%): flat-run-%:
	@echo "flat-timing: $(subst _, ,$*), log in $(FLAT_WORK)/$*.log"
	@{ $(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_WORK)); } \
	  || { tail -n 5 $(FLAT_WORK)/$*.log; exit 1; }

flat-timing:
	@mkdir -p $(FLAT_WORK)
	rm -f $(FLAT_WORK)/*.table $(FLAT_WORK)/*.meet $(FLAT_WORK)/*.ports $(FLAT_WORK)/*.rpt $(FLAT_WORK)/*.log \
	      $(FLAT_WORK)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_RUNS:%=flat-run-%) || status=1; \
	{ echo "Flat timing of bpe_top, worst slack in ps"; \
	  echo ""; \
	  echo "lane netlist  $(LANE_NETLIST)"; \
	  echo "top netlist   $(TOP_NETLIST)"; \
	  echo "parasitics    $(FLAT_PARASITICS_NOTE)"; \
	  echo "clocks        $(FLAT_CLOCKS_NOTE)"; \
	  echo ""; \
	  head -q -n 1 $(FLAT_RUNS:%=$(FLAT_WORK)/%.table) 2>/dev/null | head -n 1; \
	  for run in $(FLAT_RUNS); do \
	    [ ! -f $(FLAT_WORK)/$$run.table ] || tail -n +2 $(FLAT_WORK)/$$run.table; \
	  done | sort -s -k 1,1; \
	  for run in $(FLAT_RUNS); do \
	    [ -f $(FLAT_WORK)/$$run.table ] || echo "$$run: no result, see $(FLAT_WORK)/$$run.log"; \
	  done; \
	  echo ""; \
	  echo "Clock arrival at lane port and slice registers, slice mean less port mean"; \
	  echo ""; \
	  head -q -n 1 $(FLAT_RUNS:%=$(FLAT_WORK)/%.meet) 2>/dev/null | head -n 1; \
	  for run in $(FLAT_RUNS); do \
	    [ ! -f $(FLAT_WORK)/$$run.meet ] || tail -n +2 $(FLAT_WORK)/$$run.meet; \
	  done | sort -s -k 1,1; \
	  echo ""; \
	  echo "Worst slack of the boundary paths through each group of lane ports"; \
	  echo ""; \
	  head -q -n 1 $(FLAT_RUNS:%=$(FLAT_WORK)/%.ports) 2>/dev/null | head -n 1; \
	  for run in $(FLAT_RUNS); do \
	    [ ! -f $(FLAT_WORK)/$$run.ports ] || tail -n +2 $(FLAT_WORK)/$$run.ports; \
	  done | sort -s -k 1,1; \
	  echo ""; \
	  if [ $$status = 0 ]; then \
	    echo "Every session passed."; \
	  else \
	    echo "Failures:"; \
	    grep -h "^flat: FAIL\|^Error" $(FLAT_RUNS:%=$(FLAT_WORK)/%.log); \
	  fi; \
	} > $(FLAT_WORK)/summary.txt; \
	cat $(FLAT_WORK)/summary.txt; \
	exit $$status

# ============================================================================
# Fault cases
# ============================================================================

# Each case must fail at the slow corner in func mode with its own message:
# a missing lane SPEF, a lane SPEF cut after its first net, the box store's
# SRAM view left out, one lane whose pins are all left open in the top's
# netlist, one lane whose clock enters 400 ps late, one lane whose slice is
# renamed in the top's netlist, the register port's flops with their
# clock pins held at 0, and a lane SPEF in which one output port's net has
# a thousand times its capacitance. The late lane's slice registers must
# come out at least 100 ps ahead of its port registers, so that a lane that
# already misses the limit is not taken for the fault. The slow net must
# fail on negative slack and on nothing else.
FLAT_FAULT       = $(FLAT_WORK)/fault
FLAT_FAULT_LANE  = u_lane3
FLAT_FAULT_SLICE = u_xbar.u_slice$(FLAT_FAULT_LANE:u_lane%=%)
FLAT_FAULT_NET   = fetch_req_valid

# $(call flat_expect,CASE,MESSAGE,SETTINGS)
define flat_expect
mkdir -p $(FLAT_FAULT)/$(1); \
if $(call flat_run,slow,func,$(FLAT_FAULT)/$(1),$(3)); then \
  echo "flat-timing-fault: $(1) passed"; status=1; \
elif grep -q "$(2)" $(FLAT_FAULT)/$(1)/slow_func.log; then \
  echo "flat-timing-fault: $(1) caught"; \
else \
  echo "flat-timing-fault: $(1) failed without '$(2)'"; status=1; \
fi
endef

flat-timing-fault:
	@mkdir -p $(FLAT_FAULT)
	awk '{ print } /^\*END/ { exit }' $(LANE_SPEF_slow) > $(FLAT_FAULT)/one_net.spef
	awk '/^ *bpe_lane $(FLAT_FAULT_LANE) \(/ { print "  bpe_lane $(FLAT_FAULT_LANE) ();"; skip = 1 } \
	     skip { if (/\);$$/) skip = 0; next } { print }' $(TOP_NETLIST) > $(FLAT_FAULT)/open_lane.v
	{ cat $(TOP_FLOW)/func.sdc; echo "set late_lane $(FLAT_FAULT_LANE)"; \
	  cat $(CURDIR)/tests/flat/late_clock.sdc; } > $(FLAT_FAULT)/late_clock.sdc
	sed 's/$(subst .,\.,$(FLAT_FAULT_SLICE))\./u_xbar.u_renamed./g' $(TOP_NETLIST) > $(FLAT_FAULT)/no_slice.v
	{ cat $(TOP_FLOW)/func.sdc; \
	  echo 'set_case_analysis 0 [get_pins -of_objects [get_cells u_reg_port.*] -filter "is_register_clock == 1"]'; \
	} > $(FLAT_FAULT)/stopped_clock.sdc
	awk -v NET=$(FLAT_FAULT_NET) -v FACTOR=1000 -f $(CURDIR)/tests/flat/scale_net.awk \
	  $(LANE_SPEF_slow) $(LANE_SPEF_slow) > $(FLAT_FAULT)/slow_net.spef
	@status=0; \
	$(call flat_expect,missing_spef,flat: missing input .*missing.spef, \
	  FLAT_PARASITICS=extracted FLAT_LANE_SPEF=$(FLAT_FAULT)/missing.spef); \
	$(call flat_expect,one_net,u_lane0 has [0-9]* loaded pins without parasitics, \
	  FLAT_PARASITICS=extracted FLAT_LANE_SPEF=$(FLAT_FAULT)/one_net.spef); \
	$(call flat_expect,no_sram_view,bpe_top does not link, \
	  FLAT_MACRO_LIBS="$(filter-out %/fakeram7_2048x39.lib,$(FLAT_MACRO_LIBS))"); \
	$(call flat_expect,open_lane,no boundary path for $(FLAT_FAULT_LANE), \
	  FLAT_PARASITICS=none FLAT_TOP_NETLIST=$(FLAT_FAULT)/open_lane.v); \
	$(call flat_expect,late_clock,$(FLAT_FAULT_LANE) port and slice registers differ by -[1-9][0-9][0-9]\., \
	  FLAT_PARASITICS=none FLAT_SDC=$(FLAT_FAULT)/late_clock.sdc); \
	$(call flat_expect,no_slice,no slice register matching $(FLAT_FAULT_SLICE), \
	  FLAT_PARASITICS=none FLAT_TOP_NETLIST=$(FLAT_FAULT)/no_slice.v); \
	$(call flat_expect,stopped_clock,[0-9]* registers without a clock arrival, \
	  FLAT_PARASITICS=none FLAT_SDC=$(FLAT_FAULT)/stopped_clock.sdc); \
	$(call flat_expect,slow_net,u_lane0 out setup slack -[0-9], \
	  FLAT_PARASITICS=extracted FLAT_LANE_SPEF=$(FLAT_FAULT)/slow_net.spef); \
	if grep "^flat: FAIL" $(FLAT_FAULT)/slow_net/slow_func.log | grep -v " slack -[0-9]"; then \
	  echo "flat-timing-fault: slow_net failed on more than slack"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Port budgets
# ============================================================================

# The lane alone at the slow and fast corners in functional mode, for the
# budget derivation of doc/budgets.rst, which port_budgets.py prints from
# these tables and the flat timing's.
.PHONY: lane-ports port-budgets

LANE_PORTS_SCRIPT = $(CURDIR)/flow/lane_ports.tcl

lane-ports:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for corner in slow fast; do \
	  list=$$(case $$corner in slow) echo WC_NLDM_LIB_FILES;; fast) echo BC_NLDM_LIB_FILES;; esac); \
	  libs=$$($(TOP_ORFS) print-$$list | sed -n "s/^$$list: //p"); \
	  spef=$$(case $$corner in slow) echo $(LANE_SPEF_slow);; fast) echo $(LANE_SPEF_fast);; esac); \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	  FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_LANE_SPEF=$$spef LANE_SDC=$(LANE_FLOW)/func.sdc \
	  LANE_PORTS=$(FLAT_WORK)/lane_$$corner.ports \
	  sta -no_init -no_splash -exit $(LANE_PORTS_SCRIPT) > $(FLAT_WORK)/lane_$$corner.log 2>&1 \
	    || { status=1; tail -n 5 $(FLAT_WORK)/lane_$$corner.log; }; \
	done; \
	exit $$status

port-budgets: lane-ports
	python3 $(CURDIR)/flow/port_budgets.py $(FLAT_WORK)
